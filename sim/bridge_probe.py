#!/usr/bin/env python3
"""Raw protocol datagrams through the UDP bridge of the simulated tile."""
import argparse
import socket
import struct
import sys

MAGIC = 0x5254


def request(command, session, sequence, operations):
    body = b"".join(struct.pack(">BBHII", kind, 0, count, address, data) for kind, count, address, data in operations)
    return struct.pack(">HBBIIHBB", MAGIC, 1, command, session, sequence, len(operations), 0, 0) + body


def exchange(sock, datagram, timeout):
    sock.settimeout(timeout)
    for _ in range(5):
        sock.send(datagram)
        try:
            reply = sock.recv(2048)
        except socket.timeout:
            continue
        magic, version, command, session, sequence, count, status, _ = struct.unpack(">HBBIIHBB", reply[:16])
        words = []
        offset = 16
        for _ in range(count):
            kind, op_status, op_count, address, data = struct.unpack(">BBHII", reply[offset:offset + 12])
            offset += 12
            words.append((kind, op_status, address, data))
            if kind == 3:
                offset += 4 * op_count
        return command, session, sequence, status, words
    sys.exit("bridge_probe: no reply after five attempts")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", type=int, required=True)
    parser.add_argument("--timeout", type=float, default=5.0)
    parser.add_argument("--stop", action="store_true", help="send the stop datagram at the end")
    args = parser.parse_args()
    sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    sock.connect(("127.0.0.1", args.port))

    command, session, _, status, _ = exchange(sock, request(1, 0, 0, []), args.timeout)
    print(f"open: command {command:#04x} session {session:#010x} status {status}")
    failed = command != 0x81 or status != 0
    _, _, sequence, status, results = exchange(sock, request(2, session, 1, [(1, 1, 0, 0), (1, 1, 1, 0)]), args.timeout)
    print(f"transact: sequence {sequence} status {status} " + " ".join(f"{a:#06x}={d:#010x}/{s}" for _, s, a, d in results))
    failed = failed or status != 0 or [d for _, _, _, d in results] != [0x52494348, 0x00020300]
    _, _, _, status, _ = exchange(sock, request(3, session, 2, []), args.timeout)
    print(f"close: status {status}")
    if args.stop:
        sock.send(b"stop")
    print("bridge_probe: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
