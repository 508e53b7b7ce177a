#include <arpa/inet.h>
#include <cerrno>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fcntl.h>
#include <netinet/in.h>
#include <string>
#include <sys/socket.h>
#include <unistd.h>
#include <vector>

#include "svdpi.h"

namespace {

const int DATAGRAM_LIMIT = 65536;

struct Datagram {
  long long due;
  long long order;
  int client;
  std::vector<unsigned char> bytes;
};

// per mille of the datagrams, and the longest delay in ps
struct Impairment {
  int drop = 0;
  int duplicate = 0;
  int delay = 0;
  long long delay_max = 0;
  long long passed = 0;
  long long dropped = 0;
  long long duplicated = 0;
  long long delayed = 0;
};

int bridge_socket = -1;
std::vector<sockaddr_in> clients;
std::vector<std::string> client_names;
std::vector<Datagram> held[2];
Impairment impairments[2];
long long order_next = 0;
uint64_t random_state = 0x9E3779B97F4A7C15ull;
std::vector<unsigned char> taken;
std::vector<unsigned char> outgoing(DATAGRAM_LIMIT);

uint64_t next_random() {
  random_state ^= random_state >> 12;
  random_state ^= random_state << 25;
  random_state ^= random_state >> 27;
  return random_state * 0x2545F4914F6CDD1Dull;
}

bool chance(int per_mille) {
  return per_mille > 0 && int(next_random() % 1000) < per_mille;
}

int client_of(const sockaddr_in &address) {
  for (size_t i = 0; i < clients.size(); i++)
    if (clients[i].sin_addr.s_addr == address.sin_addr.s_addr && clients[i].sin_port == address.sin_port)
      return int(i);
  clients.push_back(address);
  char text[64];
  snprintf(text, sizeof text, "%s:%d", inet_ntoa(address.sin_addr), ntohs(address.sin_port));
  client_names.push_back(text);
  return int(clients.size()) - 1;
}

// Only protocol datagrams are impaired, so a stop datagram always arrives.
void admit(int direction, int client, const unsigned char *bytes, int length, long long now) {
  Impairment &impairment = impairments[direction];
  bool protocol = length >= 2 && bytes[0] == 0x52 && bytes[1] == 0x54;
  int copies = 1;
  if (protocol && chance(impairment.drop)) {
    impairment.dropped++;
    return;
  }
  if (protocol && chance(impairment.duplicate)) {
    impairment.duplicated++;
    copies = 2;
  }
  impairment.passed++;
  for (int copy = 0; copy < copies; copy++) {
    Datagram datagram;
    datagram.due = now;
    if (protocol && impairment.delay_max > 0 && chance(impairment.delay)) {
      impairment.delayed++;
      datagram.due += (long long)(next_random() % uint64_t(impairment.delay_max + 1));
    }
    datagram.order = order_next++;
    datagram.client = client;
    datagram.bytes.assign(bytes, bytes + length);
    held[direction].push_back(datagram);
  }
}

// earliest due datagram, ties in arrival order
int next_due(int direction, long long now) {
  int best = -1;
  for (size_t i = 0; i < held[direction].size(); i++) {
    const Datagram &datagram = held[direction][i];
    if (datagram.due > now)
      continue;
    if (best < 0 || datagram.due < held[direction][best].due
        || (datagram.due == held[direction][best].due && datagram.order < held[direction][best].order))
      best = int(i);
  }
  return best;
}

}  // namespace

extern "C" {

int udp_bridge_open(int port) {
  bridge_socket = socket(AF_INET, SOCK_DGRAM, 0);
  if (bridge_socket < 0) {
    perror("udp_bridge: socket");
    return -1;
  }
  sockaddr_in address {};
  address.sin_family = AF_INET;
  address.sin_port = htons(uint16_t(port));
  address.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
  if (bind(bridge_socket, reinterpret_cast<sockaddr *>(&address), sizeof address) != 0) {
    perror("udp_bridge: bind");
    close(bridge_socket);
    bridge_socket = -1;
    return -1;
  }
  fcntl(bridge_socket, F_SETFL, fcntl(bridge_socket, F_GETFL) | O_NONBLOCK);
  socklen_t length = sizeof address;
  getsockname(bridge_socket, reinterpret_cast<sockaddr *>(&address), &length);
  return ntohs(address.sin_port);
}

void udp_bridge_seed(long long seed) {
  random_state = uint64_t(seed) * 0x9E3779B97F4A7C15ull + 0x632BE59BD9B4E019ull;
  if (random_state == 0)
    random_state = 1;
  for (int i = 0; i < 8; i++)
    next_random();
}

void udp_bridge_impair(int direction, int drop, int duplicate, int delay, long long delay_max) {
  Impairment &impairment = impairments[direction & 1];
  impairment.drop = drop;
  impairment.duplicate = duplicate;
  impairment.delay = delay;
  impairment.delay_max = delay_max;
}

// Takes every waiting datagram from the socket, then hands out the earliest one that is
// due; returns its length, or -1 when none is due.
int udp_bridge_receive(long long now, int *client) {
  static unsigned char buffer[DATAGRAM_LIMIT];
  if (bridge_socket < 0)
    return -1;
  for (;;) {
    sockaddr_in source {};
    socklen_t source_length = sizeof source;
    ssize_t length = recvfrom(bridge_socket, buffer, sizeof buffer, 0, reinterpret_cast<sockaddr *>(&source),
                              &source_length);
    if (length < 0) {
      if (errno != EAGAIN && errno != EWOULDBLOCK && errno != EINTR)
        perror("udp_bridge: recvfrom");
      break;
    }
    admit(0, client_of(source), buffer, int(length), now);
  }
  int index = next_due(0, now);
  if (index < 0)
    return -1;
  taken = held[0][index].bytes;
  *client = held[0][index].client;
  held[0].erase(held[0].begin() + index);
  return int(taken.size());
}

int udp_bridge_byte(int index) {
  return (index >= 0 && index < int(taken.size())) ? taken[index] : -1;
}

void udp_bridge_put(int index, int value) {
  if (index >= 0 && index < DATAGRAM_LIMIT)
    outgoing[index] = (unsigned char)value;
}

void udp_bridge_flush(long long now) {
  for (int index = next_due(1, now); index >= 0; index = next_due(1, now)) {
    Datagram &datagram = held[1][index];
    const sockaddr_in &target = clients[datagram.client];
    if (sendto(bridge_socket, datagram.bytes.data(), datagram.bytes.size(), 0,
               reinterpret_cast<const sockaddr *>(&target), sizeof target) < 0)
      perror("udp_bridge: sendto");
    held[1].erase(held[1].begin() + index);
  }
}

void udp_bridge_send(long long now, int client, int length) {
  if (client < 0 || client >= int(clients.size()) || length < 0 || length > DATAGRAM_LIMIT)
    return;
  admit(1, client, outgoing.data(), length, now);
  udp_bridge_flush(now);
}

// which: 0 passed, 1 dropped, 2 duplicated, 3 delayed, 4 still held
long long udp_bridge_count(int direction, int which) {
  const Impairment &impairment = impairments[direction & 1];
  switch (which) {
    case 0: return impairment.passed;
    case 1: return impairment.dropped;
    case 2: return impairment.duplicated;
    case 3: return impairment.delayed;
    default: return (long long)held[direction & 1].size();
  }
}

const char *udp_bridge_client_name(int client) {
  return (client >= 0 && client < int(client_names.size())) ? client_names[client].c_str() : "?";
}

void udp_bridge_close() {
  if (bridge_socket >= 0)
    close(bridge_socket);
  bridge_socket = -1;
}

}
