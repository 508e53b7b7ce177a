import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
spec = importlib.util.spec_from_file_location("ram_sites", ROOT / "flow/ram_sites.py")
ram_sites = importlib.util.module_from_spec(spec)
spec.loader.exec_module(ram_sites)
ram_sites.STRENGTH_USER = "user"

# block RAM sites of the LFE5U-85F as nextpnr-ecp5 0.11 lists them: four in every nine
# columns, with a wider gap at the centre column
COLUMNS = [x for start in (4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114)
           for x in range(start, start + 8, 2)]
ROWS = (22, 46, 70, 82)


def device_sites(rows=ROWS, columns=COLUMNS):
    return {f"X{x}/Y{y}/EBR{index % 4}": (x, y, index % 4)
            for y in rows for index, x in enumerate(columns)}


# the memories of the synthesized netlist of commit 171bf54
def netlist_names():
    names = [f"trigger.plane_slot[{p}].plane_unit.bank[{b}].unit.memory" for p in range(8) for b in range(16)]
    names += [f"trigger.peaks.plane[{p}].snapshot.group[{g}].memory" for p in range(8) for g in range(4)]
    names += [f"trigger.peaks.tile_flags.memory[{m}].flags_memory" for m in range(4)]
    for r in range(8):
        names += [f"trigger.receiver[{r}].receiver.fifo.memory.0.0",
                  f"trigger.receiver[{r}].receiver.deserializer.decode.rom.0.0"]
    names += [f"bridge.protocol.reply_memory[{m}].memory" for m in range(4)]
    names += [f"trigger.builder.map.blocks[{m}].ram" for m in range(4)]
    names += ["spy_words.memory.0.0", "trigger.arbiter.candidates.memory.memory",
              "trigger.arbiter.hit_store.memory.memory", "trigger.counters.count_memory.0.0",
              "trigger.counters.host_memory.0.0"]
    return names


# nextpnr iterates its cells as (name, cell) pairs
class CellMap(dict):
    def __iter__(self):
        return iter(self.items())


class Bel:
    def __init__(self, name, location):
        self.name = name
        self.location = location

    def __str__(self):
        return self.name


class Location:
    def __init__(self, x, y, z):
        self.x, self.y, self.z = x, y, z


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.type = kind
        self.bel = None


class Context:
    def __init__(self, names, sites=None):
        self.bels = [Bel(name, Location(*place)) for name, place in (sites or device_sites()).items()]
        self.cells = CellMap((name, Cell(name, "DP16KD")) for name in names)
        self.cells["trigger.builder.state_LUT4_Z"] = Cell("trigger.builder.state_LUT4_Z", "TRELLIS_COMB")
        self.bound = {}

    def getBels(self):
        return iter(self.bels)

    def getBelType(self, bel):
        return "DP16KD"

    def getBelLocation(self, bel):
        return bel.location

    def checkBelAvail(self, bel):
        return bel.name not in self.bound

    def getBoundBelCell(self, bel):
        return self.bound[bel.name]

    def bindBel(self, bel, cell, strength):
        self.bound[bel.name] = cell
        cell.bel = bel.name


def place(names, tmp_path, sites=None):
    context = Context(names, sites)
    ram_sites.place(context, tmp_path / "ram_sites.txt")
    return context


def test_netlist_places_every_memory(tmp_path):
    context = place(netlist_names(), tmp_path)
    sites = {name: cell.bel for name, cell in context.cells.items() if cell.bel}
    assert len(sites) == 191
    assert sites["trigger.peaks.plane[0].snapshot.group[0].memory"] == "X46/Y22/EBR3"
    assert sites["trigger.peaks.plane[1].snapshot.group[0].memory"] == "X78/Y22/EBR0"
    assert sites["trigger.plane_slot[7].plane_unit.bank[15].unit.memory"] == "X22/Y82/EBR0"
    assert sites["trigger.peaks.tile_flags.memory[0].flags_memory"] == "X64/Y46/EBR3"
    assert sites["trigger.peaks.plane[3].snapshot.group[0].memory"] == "X55/Y46/EBR3"
    assert sites["trigger.receiver[0].receiver.deserializer.decode.rom.0.0"] == "X4/Y82/EBR0"
    assert sites["trigger.receiver[7].receiver.fifo.memory.0.0"] == "X118/Y70/EBR2"
    assert sites["bridge.protocol.reply_memory[3].memory"] == "X64/Y22/EBR3"
    assert sites["trigger.arbiter.hit_store.memory.memory"] == "X116/Y46/EBR1"
    assert "trigger.counters.count_memory.0.0" not in sites
    report = (tmp_path / "ram_sites.txt").read_text()
    assert ("row y=46  left: free x 4..10, plane 3 x 13..55, flags x 58..64  "
            "right: plane 2 x 69..111, arbiter x 114..116, free x 118..120") in report
    assert "191 memories fixed, 17 sites left to the placer" in report


# a snapshot moved into a slice of its own plane keeps its sites
def test_snapshot_in_a_slice(tmp_path):
    names = [name.replace("peaks.plane[", "slices.plane_slice[").replace("snapshot.group", "scan.snapshot.half")
             for name in netlist_names()]
    context = place(names, tmp_path)
    assert context.cells["trigger.slices.plane_slice[6].scan.snapshot.half[3].memory"].bel == "X75/Y82/EBR3"


def test_missing_snapshot_fails(tmp_path):
    names = [name for name in netlist_names() if name != "trigger.peaks.plane[5].snapshot.group[2].memory"]
    with pytest.raises(ram_sites.SiteError, match=r"snapshot 5: 3 memories, 4 expected"):
        place(names, tmp_path)


def test_bank_split_in_two_fails(tmp_path):
    names = netlist_names() + ["trigger.plane_slot[2].plane_unit.bank[9].unit.memory_1"]
    with pytest.raises(ram_sites.SiteError, match=r"bank 2 9: 2 memories, 1 expected"):
        place(names, tmp_path)


def test_renamed_bank_fails(tmp_path):
    names = [name.replace("bank[4]", "column[4]") for name in netlist_names()]
    with pytest.raises(ram_sites.SiteError, match=r"bank 0 4: 0 memories, 1 expected"):
        place(names, tmp_path)


def test_short_row_fails(tmp_path):
    sites = device_sites()
    del sites["X111/Y70/EBR3"]
    with pytest.raises(ram_sites.SiteError, match=r"row y=70 has 28 sites left of its gap and 23 right of it"):
        place(netlist_names(), tmp_path, sites)


def test_missing_row_fails(tmp_path):
    with pytest.raises(ram_sites.SiteError, match=r"3 block RAM rows"):
        place(netlist_names(), tmp_path, device_sites(rows=(22, 46, 70)))


def test_taken_site_fails(tmp_path):
    context = Context(netlist_names())
    context.bound["X69/Y46/EBR0"] = Cell("trigger.counters.count_memory.0.0", "DP16KD")
    with pytest.raises(ram_sites.SiteError, match=r"X69/Y46/EBR0 .* is taken by trigger.counters"):
        ram_sites.place(context, tmp_path / "ram_sites.txt")


def test_second_ethernet_bank_fails(tmp_path):
    names = netlist_names() + ["bridge.protocol.reply_memory[4].memory"]
    with pytest.raises(ram_sites.SiteError, match=r"ethernet 4 is outside the site map"):
        place(names, tmp_path)


def test_memory_of_two_roles_fails(tmp_path):
    names = netlist_names() + ["trigger.peaks.plane[2].snapshot.flags.memory"]
    with pytest.raises(ram_sites.SiteError, match=r"matches snapshot and flags"):
        place(names, tmp_path)
