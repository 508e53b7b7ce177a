# nextpnr-ecp5 --pre-place script: block RAM sites of the planes' banks and snapshots and
# of the peak finder's flags memory; their logic and the other units' block RAMs stay with
# the placer
import os
import re
from collections import defaultdict

PLANES = 8
BANKS = 16
SNAPSHOTS = 4
FLAGS = 4
PER_PLANE = BANKS + SNAPSHOTS

# sites of every row left and right of the centre column gap on the LFE5U-85F
LEFT_SITES = 28
RIGHT_SITES = 24

# planes of each block RAM row from the top, left and right of the centre column gap; the
# order turns at every row, so that planes next in radius lie side by side at the gap or
# above each other, and planes 3 and 4 lie above and below the peak finder's centre
ROW_PLANES = [(0, 1), (3, 2), (4, 5), (7, 6)]
FLAGS_ROW = 1

# the snapshot may sit in the finder or in a slice of its own, so only the plane index and
# the word snapshot are relied on
BANK = re.compile(r"plane\w*\[(\d+)\]\..*\bbank\[(\d+)\]\.")
SNAPSHOT = re.compile(r"(?:plane|slice)\w*\[(\d+)\]\..*\bsnapshot\b")
FLAGS_MEMORY = re.compile(r"flags")


class SiteError(Exception):
    pass


def indices(text):
    return tuple(int(number) for number in re.findall(r"\[(\d+)\]", text))


def match(names):
    """Key every memory of the site map: ("bank", p, b), ("snapshot", p, g), ("flags", m)."""
    banks = defaultdict(list)
    snapshots = defaultdict(list)
    flags = []
    problems = []
    for name in names:
        bank = BANK.search(name)
        snapshot = SNAPSHOT.search(name)
        roles = [role for role, found in (("bank", bank), ("snapshot", snapshot),
                                          ("flags", FLAGS_MEMORY.search(name))) if found]
        if len(roles) > 1:
            problems.append(f"{name} matches {' and '.join(roles)}")
        elif bank:
            banks[(int(bank.group(1)), int(bank.group(2)))].append(name)
        elif snapshot:
            snapshots[int(snapshot.group(1))].append(name)
        elif roles:
            flags.append(name)

    memories = {}
    for plane in range(PLANES):
        for number in range(BANKS):
            found = banks.pop((plane, number), [])
            if len(found) != 1:
                problems.append(f"plane {plane} bank {number}: {len(found)} memories {found}")
            else:
                memories[("bank", plane, number)] = found[0]
    for plane, number in sorted(banks):
        problems.append(f"plane {plane} bank {number} is outside the site map: {banks[(plane, number)]}")

    # snapshot memories of one plane in the order of their indices below the snapshot
    for plane in range(PLANES):
        found = sorted(snapshots.pop(plane, []), key=lambda name: (indices(name.split("snapshot", 1)[1]), name))
        if len(found) != SNAPSHOTS:
            problems.append(f"plane {plane}: {len(found)} snapshot memories, {SNAPSHOTS} expected {found}")
        else:
            for number, name in enumerate(found):
                memories[("snapshot", plane, number)] = name
    for plane in sorted(snapshots):
        problems.append(f"snapshot of plane {plane} is outside the site map: {snapshots[plane]}")

    flags.sort(key=lambda name: (indices(name), name))
    if len(flags) != FLAGS:
        problems.append(f"{len(flags)} flags memories, {FLAGS} expected {flags}")
    else:
        for number, name in enumerate(flags):
            memories[("flags", number)] = name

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
    if len(rows) != len(ROW_PLANES):
        raise SiteError(f"ram sites: {len(rows)} block RAM rows, {len(ROW_PLANES)} expected")
    plan = {}

    def assign(plane, sites):
        # snapshots nearest the centre gap, banks outwards from them
        for number in range(SNAPSHOTS):
            plan[("snapshot", plane, number)] = sites[number]
        for number in range(BANKS):
            plan[("bank", plane, number)] = sites[SNAPSHOTS + number]

    for index, ((y, left, right), (left_plane, right_plane)) in enumerate(zip(rows, ROW_PLANES)):
        if len(left) != LEFT_SITES or len(right) != RIGHT_SITES:
            raise SiteError(f"ram sites: row y={y} has {len(left)} sites left of its gap and "
                            f"{len(right)} right of it, {LEFT_SITES} and {RIGHT_SITES} expected")
        inward = left[::-1]
        if index == FLAGS_ROW:
            for number, site in enumerate(reversed(inward[:FLAGS])):
                plan[("flags", number)] = site
            inward = inward[FLAGS:]
        assign(left_plane, inward[:PER_PLANE])
        assign(right_plane, right[:PER_PLANE])
    return plan


def describe(rows, plan, memories):
    """One line per row, then one line per memory."""
    owner = {site: key for key, site in plan.items()}
    lines = []
    for y, left, right in rows:
        spans = []
        for label, group in (("left", left), ("right", right)):
            runs = []
            for site in group:
                key = owner.get(site)
                unit = "free" if key is None else "flags" if key[0] == "flags" else f"plane {key[1]}"
                x = int(re.match(r"X(\d+)", site).group(1))
                if runs and runs[-1][0] == unit:
                    runs[-1][2] = x
                else:
                    runs.append([unit, x, x])
            spans.append(f"{label}: " + ", ".join(f"{unit} x {first}..{last}" for unit, first, last in runs))
        lines.append(f"row y={y}  " + "  ".join(spans))
    free = sum(1 for y, left, right in rows for site in left + right if site not in owner)
    lines.append(f"{len(memories)} memories fixed, {free} sites left to the placer")
    for key in sorted(memories, key=lambda key: (key[0], key[1:])):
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
