# nextpnr-ecp5 --pre-place script: block RAM sites of the planes' banks and snapshots, of
# the peak finder's flags memory and of the units at the pins; all logic stays with the placer
import os
import re
from collections import defaultdict

PLANES = 8
BANKS = 16
SNAPSHOTS = 4

# sites of every row left and right of the centre column gap on the LFE5U-85F
LEFT_SITES = 28
RIGHT_SITES = 24

# Memory groups by name. A group is the role with the indices that the pattern captures,
# and the memories of a group are told apart by the indices after the match. The snapshot
# may move from the finder into a slice of its plane, so only the plane index and the
# word snapshot are relied on.
PATTERNS = [
    ("bank", re.compile(r"plane\w*\[(\d+)\]\..*\bbank\[(\d+)\]\.")),
    ("snapshot", re.compile(r"(?:plane|slice)\w*\[(\d+)\]\..*\bsnapshot\b")),
    ("flags", re.compile(r"flags")),
    ("fifo", re.compile(r"receiver\[(\d+)\]\..*\bfifo\b")),
    ("decode", re.compile(r"receiver\[(\d+)\]\..*\bdecode\b")),
    ("ethernet", re.compile(r"\breply_memory\[(\d+)\]")),
    ("spy", re.compile(r"\bspy_words\.")),
    ("builder", re.compile(r"\bbuilder\..*\bmap\.")),
    ("arbiter", re.compile(r"\barbiter\..*\b(candidates|hit_store)\.")),
]


def plane(number):
    return [(("snapshot", number), SNAPSHOTS)] + [(("bank", number, bank), 1) for bank in range(BANKS)]


def receivers(*numbers):
    return [((role, number), 1) for number in numbers for role in ("fifo", "decode")]


def free(count):
    return [(None, count)]


# Rows from the top, each as its sites left of the centre gap and right of it, both counted
# from the gap outwards. Two planes share a row in radius order, and the order turns at
# every row, so that planes next in radius lie side by side or above each other, and
# planes 3 and 4 lie above and below the flags memory at the gap. The links' memories lie
# beside their banks (left y 83 to 92, right y 80 to 89), the Ethernet reply memories and
# the spy FIFO at the top between the RGMII and SDRAM pins.
ROWS = [
    (
        [(("ethernet", number), 1) for number in (3, 2, 1, 0)] + free(4) + plane(0),
        [(("spy",), 1)] + free(3) + plane(1),
    ),
    (
        [(("flags",), 4)] + plane(3) + free(4),
        plane(2) + [(("arbiter", "candidates"), 1), (("arbiter", "hit_store"), 1)] + free(2),
    ),
    (
        plane(4) + [(("builder",), 4)] + free(4),
        plane(5) + receivers(6, 7),
    ),
    (
        plane(7) + receivers(3, 2, 1, 0),
        plane(6) + receivers(5, 4),
    ),
]


class SiteError(Exception):
    pass


def indices(text):
    return tuple(int(number) for number in re.findall(r"\[(\d+)\]", text))


def expected():
    counts = {}
    for left, right in ROWS:
        for group, count in left + right:
            if group is not None:
                counts[group] = count
    return counts


def match(names):
    """Key every memory of the site map by its group and its rank in the group."""
    found = defaultdict(list)
    problems = []
    for name in names:
        hits = []
        for role, pattern in PATTERNS:
            hit = pattern.search(name)
            if hit:
                group = (role,) + tuple(int(value) if value.isdigit() else value for value in hit.groups())
                hits.append((group, hit.end()))
        if len(hits) > 1:
            problems.append(f"{name} matches {' and '.join(group[0] for group, _ in hits)}")
        elif hits:
            group, end = hits[0]
            found[group].append((indices(name[end:]), name))

    memories = {}
    for group, count in expected().items():
        members = sorted(found.pop(group, []))
        if len(members) != count:
            problems.append(f"{' '.join(map(str, group))}: {len(members)} memories, {count} expected "
                            f"{[name for _, name in members]}")
            continue
        for rank, (_, name) in enumerate(members):
            memories[group + (rank,)] = name
    for group, members in sorted(found.items()):
        problems.append(f"{' '.join(map(str, group))} is outside the site map: {[name for _, name in members]}")

    if problems:
        raise SiteError("ram sites: " + "; ".join(problems))
    return memories


def rows_of(sites):
    """Split the block RAM sites (name: (x, y, z)) into rows, each cut at its widest gap."""
    by_row = defaultdict(list)
    for name, (x, y, z) in sites.items():
        by_row[y].append((x, z, name))
    rows = []
    for y in sorted(by_row):
        row = sorted(by_row[y])
        gaps = [row[i + 1][0] - row[i][0] for i in range(len(row) - 1)]
        cut = gaps.index(max(gaps)) + 1 if gaps else len(row)
        rows.append((y, [site[2] for site in row[:cut]], [site[2] for site in row[cut:]]))
    return rows


def site_map(rows):
    if len(rows) != len(ROWS):
        raise SiteError(f"ram sites: {len(rows)} block RAM rows, {len(ROWS)} expected")
    plan = {}
    for (y, left, right), layout in zip(rows, ROWS):
        if len(left) != LEFT_SITES or len(right) != RIGHT_SITES:
            raise SiteError(f"ram sites: row y={y} has {len(left)} sites left of its gap and "
                            f"{len(right)} right of it, {LEFT_SITES} and {RIGHT_SITES} expected")
        for sites, groups in zip((left[::-1], right), layout):
            position = 0
            for group, count in groups:
                for rank in range(count):
                    if group is not None:
                        plan[group + (rank,)] = sites[position]
                    position += 1
    return plan


def label(key):
    if key is None:
        return "free"
    if key[0] in ("bank", "snapshot"):
        return f"plane {key[1]}"
    if key[0] in ("fifo", "decode"):
        return f"receiver {key[1]}"
    return key[0]


def describe(rows, plan, memories):
    """One line per row, then one line per memory."""
    owner = {site: key for key, site in plan.items()}
    lines = []
    for y, left, right in rows:
        spans = []
        for side, group in (("left", left), ("right", right)):
            runs = []
            for site in group:
                unit = label(owner.get(site))
                x = int(re.match(r"X(\d+)", site).group(1))
                if runs and runs[-1][0] == unit:
                    runs[-1][2] = x
                else:
                    runs.append([unit, x, x])
            spans.append(f"{side}: " + ", ".join(f"{unit} x {first}..{last}" for unit, first, last in runs))
        lines.append(f"row y={y}  " + "  ".join(spans))
    free_sites = sum(1 for y, left, right in rows for site in left + right if site not in owner)
    lines.append(f"{len(memories)} memories fixed, {free_sites} sites left to the placer")
    for key in sorted(memories, key=str):
        lines.append(f"{plan[key]:14s} {memories[key]}")
    return lines


def place(context, report_path):
    bels = {}
    sites = {}
    for bel in context.getBels():
        if context.getBelType(bel) == "DP16KD":
            location = context.getBelLocation(bel)
            bels[str(bel)] = bel
            sites[str(bel)] = (location.x, location.y, location.z)
    rows = rows_of(sites)
    plan = site_map(rows)

    names = []
    for name, cell in context.cells:
        if cell.type == "DP16KD":
            names.append(str(name))
    memories = match(names)

    for key, name in memories.items():
        bel = bels[plan[key]]
        if not context.checkBelAvail(bel):
            raise SiteError(f"ram sites: {plan[key]} for {name} is taken by {context.getBoundBelCell(bel).name}")
        context.bindBel(bel, context.cells[name], STRENGTH_USER)

    with open(report_path, "w") as report:
        report.write("\n".join(describe(rows, plan, memories)) + "\n")


if __name__ == "__main__":
    report_path = os.environ.get("RAM_SITES_REPORT", "ram_sites.txt")
    if os.environ.get("RAM_SITES", "1") == "0":
        with open(report_path, "w") as report:
            report.write("disabled by RAM_SITES=0\n")
    else:
        place(ctx, report_path)
