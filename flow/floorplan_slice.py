# csb_slice floorplan: outline, SRAM placement, east-edge pins, taps and power grid
import math
import os
import re
import sys

import odb
import openroad
import tap
from openroad import Design, Tech

# Prints keep their place among the tool's own messages in the log
sys.stdout.reconfigure(line_buffering=True)

# Stage database with the slow-corner views
tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
for lib in os.environ["LIBS"].split():
    tech.readLiberty(lib)
openroad.set_thread_count(int(os.environ["NUM_THREADS"]))
db = tech.getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    """Run a command that has no Python binding. evalTclString drops Tcl errors, so they are caught here."""
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        raise SystemExit(f"{command.split()[0]} failed: {design.evalTclString('set message')}")


def microns(value):
    return value / dbu


def to_dbu(value):
    return design.micronToDBU(value)


tcl(f"source {os.environ['SET_RC_TCL']}")
tcl(f"read_sdc {os.environ['SDC_FILE']}")

# Synthesis buffers go; repair puts back what the placed design needs
tcl("remove_buffers")


def place_macro(inst, x, y, orientation):
    """place_macro has no Python binding in this build. It snaps the macro's pins onto their layer's
    tracks, which an odb setLocation would not."""
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x!r} {y!r}}} -orientation {orientation}")


def instances_of(master_name):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                  key=lambda inst: inst.getName())


# Outline from the synthesized area at the planned utilization
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = microns(master.getWidth()) * microns(master.getHeight())
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area

# Since RTL freeze the core is fixed (SLICE_CORE, width and height in um), so that the slice's LEF and
# the top's floorplan stay put; the netlist must still fill it to within a point of the planned
# utilization.
planned = float(os.environ["SLICE_UTILIZATION"])
core_area = (cell_area + macro_area) / planned
row_pitch = 0.54
site_pitch = 0.216
core_height = row_pitch * math.floor(math.sqrt(core_area * float(os.environ["SLICE_ASPECT"])) / row_pitch + 0.5)
core_width = site_pitch * math.ceil(core_area / core_height / site_pitch)
print(f"core at {planned:.2f} utilization from this netlist: {core_width:.3f} x {core_height:.3f} um")
if os.environ.get("SLICE_CORE", "") != "":
    core_width, core_height = (float(value) for value in os.environ["SLICE_CORE"].split())
    utilization = (cell_area + macro_area) / (core_width * core_height)
    if abs(utilization - planned) > 0.01:
        raise SystemExit(f"the frozen core {core_width:.3f} x {core_height:.3f} um gives a utilization of "
                         f"{utilization:.3f}, more than 0.01 from {planned:.2f}")

# The core stands a row pair inside the die, because rails on the die edge lose their vias
margin_x = site_pitch
margin_y = row_pitch
width = core_width + 2 * margin_x
height = core_height + 2 * margin_y
print(f"slice outline: die {width:.3f} x {height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
      f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
      f"utilization {(cell_area + macro_area) / (core_width * core_height):.3f}")
floorplan = design.getFloorplan()
die = odb.Rect(0, 0, to_dbu(width), to_dbu(height))
core = odb.Rect(to_dbu(margin_x), to_dbu(margin_y), to_dbu(width - margin_x), to_dbu(height - margin_y))
floorplan.initFloorplan(die, core, floorplan.findSite(os.environ["SITE"]))

# Platform tracks, each value on the manufacturing grid as make_tracks puts it
grid = db.getTech().getManufacturingGrid()
with open(os.environ["MAKE_TRACKS"]) as tracks:
    for line in tracks:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = dict(zip(words[2::2], words[3::2]))
        if words[0] != "make_tracks" or set(options) != {"-x_offset", "-x_pitch", "-y_offset", "-y_pitch"}:
            raise SystemExit(f"unexpected line in {os.environ['MAKE_TRACKS']}: {line.strip()}")
        on_grid = {key: grid * math.floor(float(value) * dbu / grid + 0.5) for key, value in options.items()}
        floorplan.makeTracks(db.getTech().findLayer(words[1]), on_grid["-x_offset"], on_grid["-x_pitch"],
                             on_grid["-y_offset"], on_grid["-y_pitch"])

# Data shadow SRAMs: a row along the south edge, pins facing west into their register channels. The
# westmost channel holds only the first SRAM's pin escapes, so it is narrower, and the column east of
# the row, which takes the data beat's inputs and their hold buffers, is wider.
data_rams = instances_of(os.environ["SRAM_DATA_MASTER"])
channel = float(os.environ["SLICE_DATA_CHANNEL"])
x = margin_x + float(os.environ["SLICE_DATA_WEST"])
for ram in data_rams:
    place_macro(ram, x, margin_y, "R0")
    x += microns(ram.getMaster().getWidth()) + channel
data_row_top = margin_y + microns(data_rams[0].getMaster().getHeight())

# Line state SRAMs near the east edge above the data row. The west bank is mirrored, so both face the
# state pipeline between them, and the input queue sits between the east bank and the pins.
west_bank, east_bank = instances_of(os.environ["SRAM_STATE_MASTER"])
bank_width = microns(east_bank.getMaster().getWidth())
bank_height = microns(east_bank.getMaster().getHeight())
bank_y = data_row_top + (height - margin_y - data_row_top - bank_height) / 2.0
east_x = width - margin_x - float(os.environ["SLICE_STATE_EAST"]) - bank_width
west_x = east_x - float(os.environ["SLICE_STATE_GAP"]) - bank_width
place_macro(east_bank, east_x, bank_y, "R0")
place_macro(west_bank, west_x, bank_y, "MY")

for inst in data_rams + [west_bank, east_bank]:
    mx, my = inst.getLocation()
    print(f"macro {inst.getName()} {inst.getOrient()} at {microns(mx):.3f} {microns(my):.3f}")

# Rows stop short of the macros, and each row piece gets its own taps
taps = tap.Options()
taps.dist = to_dbu(25)
taps.halo_x = to_dbu(float(os.environ["MACRO_ROW_HALO"]))
taps.halo_y = to_dbu(float(os.environ["MACRO_ROW_HALO"]))
taps.tapcell_master = db.findMaster(os.environ["TAP_CELL"])
taps.endcap_master = db.findMaster(os.environ["TAP_CELL"])
design.getTapcell().run(taps)

tcl("source flow/pdn_slice.tcl")

# East-edge pins, grouped by interface from south to north. A mirrored copy sees the same order on its
# west edge, so the spine taps both sides at one height.
pin_groups = [
    ["d_valid", "d_tag[*]", "d_data[*]"],
    ["rp_credit", "rp_valid", "rp_data[*]"],
    ["clk_core", "rst_n"],
    ["q_credit", "pt_release[*]", "m0_valid", "m0_data[*]", "m1_valid", "m1_data[*]"],
    ["cfg_req", "cfg_write", "cfg_addr[*]", "cfg_wdata[*]", "cfg_ack", "cfg_rdata[*]", "ready"],
    ["scan_en", "scan_in[*]", "scan_out[*]"],
]
group_gap = 1.0

# M6 pins keep clear of the M6 power straps that reach the edge
strap_bands = []
for net in ("VDD", "VSS"):
    for swire in block.findNet(net).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M6":
                strap_bands.append((microns(box.yMin()), microns(box.yMax())))


def m6_free(y):
    return all(not (low - 0.1 < y < high + 0.1) for low, high in strap_bands)


def dictionary_order(name):
    """Dictionary order: case ignored but for ties, digit runs compared as numbers (bit 2 before bit 10)."""
    pieces = re.split(r"(\d+)", name)
    return [int(piece) if index % 2 else piece.lower() for index, piece in enumerate(pieces)], name


ports = [bterm.getName() for bterm in block.getBTerms()]
ordered = []
for group in pin_groups:
    names = []
    for pattern in group:
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
        matched = sorted((name for name in ports if expression.fullmatch(name)), key=dictionary_order)
        if not matched:
            raise SystemExit(f"no slice port matches {pattern}")
        names += matched
    ordered.append(names)

# Pins spread over the core's height at up to 0.192 um, where the M4 and M6 tracks coincide; a
# tighter pitch is snapped to each layer's tracks by placePin
pin_count = sum(len(names) for names in ordered)
room = core_height - (len(ordered) - 1) * group_gap
pin_pitch = min(0.192, math.floor(1000.0 * room / pin_count) / 1000.0)
span = pin_count * pin_pitch + (len(ordered) - 1) * group_gap
lower_layer, upper_layer = (db.getTech().findLayer(name) for name in os.environ["SLICE_PIN_LAYERS"].split())
pins = design.getIOPlacer()
y = margin_y + (core_height - span) / 2.0
slot = 0
for names in ordered:
    for name in names:
        layer, pin_width, pin_height = lower_layer, 0.2, 0.024
        if slot % 2 and m6_free(y):
            layer, pin_width, pin_height = upper_layer, 0.2, 0.032
        pins.placePin(block.findBTerm(name), layer, to_dbu(width), to_dbu(y), to_dbu(pin_width),
                      to_dbu(pin_height), True, False)
        y += pin_pitch
        slot += 1
    y += group_gap
if y > height - margin_y + group_gap:
    raise SystemExit(f"slice pins run to {y:.3f} um, past the core")
print(f"slice pins: {pin_count} on the east edge at a pitch of {pin_pitch:.3f} um")

tcl("report_design_area")
design.writeDb(os.environ["OUTPUT_DB"])
