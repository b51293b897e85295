# emuwren_csb floorplan: four slices around the spine, south strip, pins, taps and power grid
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

tcl("remove_buffers")

# Slices by query, each with its corner of the plan
slices = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "csb_slice"}
if sorted(slices) != ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]:
    raise SystemExit(f"expected u_slice0 to u_slice3, found {' '.join(slices)}")
slice_master = slices["u_slice0"].getMaster()
slice_width = microns(slice_master.getWidth())
slice_height = microns(slice_master.getHeight())

# The slices stand flush with the core's west, east and north edges, because a strip narrower than
# a strap pitch there gets no power (PDN-0179). Slice origins sit on multiples of 0.192 um in y, where
# the M4 and M6 tracks of both levels coincide, and the plain channel between the pairs stays at or
# under its planned width.
margin_x = 0.216
margin_y = 0.54
track_step = 0.192
strip = float(os.environ["TOP_STRIP"])
channel = float(os.environ["TOP_CHANNEL"])
spine = float(os.environ["TOP_SPINE"])
core_width = 0.054 * math.ceil((2 * slice_width + spine) / 0.054)
core_height = 0.54 * math.ceil((strip - margin_y + 2 * slice_height + channel + track_step) / 0.54)
width = core_width + 2 * margin_x
height = core_height + 2 * margin_y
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
print(f"top outline: {width:.3f} x {height:.3f} um (1:{height / width:.2f}), "
      f"slice {slice_width:.3f} x {slice_height:.3f} um")

# Slices go through place_macro, which has no Python binding in this build and snaps each macro's pins
# onto their layer's tracks
west_x = margin_x
east_x = margin_x + core_width - slice_width
north_y = track_step * math.floor((height - margin_y - slice_height) / track_step)
south_y = track_step * math.ceil((north_y - channel - slice_height) / track_step)
print(f"spine {east_x - west_x - slice_width:.3f} um, channel {north_y - south_y - slice_height:.3f} um, "
      f"south strip {south_y:.3f} um")
plan = {
    "u_slice0": (west_x, south_y, "R0"),
    "u_slice1": (east_x, south_y, "MY"),
    "u_slice2": (west_x, north_y, "R0"),
    "u_slice3": (east_x, north_y, "MY"),
}
for name, (x, y, orientation) in plan.items():
    tcl(f"place_macro -macro_name {name} -location {{{x!r} {y!r}}} -orientation {orientation}")
    mx, my = slices[name].getLocation()
    print(f"slice {name} {slices[name].getOrient()} at {microns(mx):.3f} {microns(my):.3f}")

# Taps and endcaps on the row pieces around the slices
taps = tap.Options()
taps.dist = to_dbu(25)
taps.halo_x = to_dbu(float(os.environ["MACRO_ROW_HALO"]))
taps.halo_y = to_dbu(float(os.environ["MACRO_ROW_HALO"]))
taps.tapcell_master = db.findMaster(os.environ["TAP_CELL"])
taps.endcap_master = db.findMaster(os.environ["TAP_CELL"])
design.getTapcell().run(taps)

tcl("source flow/pdn_top.tcl")

# Horizontal pin layers keep clear of the M6 power straps. The straps start a little inside the core
# (0.456 and 0.648 um, with the core's west edge at 0.216 um), so every strap starting within 1 um of
# that edge counts; a test against the core edge itself found none, and 15 west pins landed in or
# beside a strap, where detailed routing could not reach them.
core_west = block.getCoreArea().xMin()
strap_bands = []
for net in ("VDD", "VSS"):
    for swire in block.findNet(net).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M6":
                continue
            if box.xMin() <= core_west + to_dbu(1.0):
                strap_bands.append((microns(box.yMin()), microns(box.yMax())))
if not strap_bands:
    raise SystemExit("no M6 strap found at the west edge")


def m6_free(y):
    return all(not (low - 0.2 < y < high + 0.2) for low, high in strap_bands)


def dictionary_order(name):
    """Dictionary order: case ignored but for ties, digit runs compared as numbers (bit 2 before bit 10)."""
    pieces = re.split(r"(\d+)", name)
    return [int(piece) if index % 2 else piece.lower() for index, piece in enumerate(pieces)], name


def ports_matching(patterns):
    names = []
    for pattern in patterns:
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
        matched = (bterm.getName() for bterm in block.getBTerms() if expression.fullmatch(bterm.getName()))
        names += sorted(matched, key=dictionary_order)
    return names


pins = design.getIOPlacer()

# South edge: the trace port in its own order, then the report channel, centred on the spine
with open(os.environ["TOP_SOUTH_PINS"]) as south:
    order = [line.strip() for line in south if line.strip() and not line.strip().startswith("#")]
south_layers = [db.getTech().findLayer(name) for name in os.environ["TOP_SOUTH_PIN_LAYERS"].split()]
pitch = 0.192
x = pitch * math.floor((width - len(order) * pitch) / 2.0 / pitch + 0.5)
slot = 0
for name in order:
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"south pin {name} is no port")
    pins.placePin(bterm, south_layers[slot % 2], to_dbu(x), to_dbu(0), to_dbu(0.032), to_dbu(0.2), True, False)
    x += pitch
    slot += 1
print(f"south pins: {len(order)} from {x - slot * pitch:.3f} to {x:.3f} um")

# West edge: clocks, resets and the register port in the channel between the west slices, scan at
# the west end of the south strip. Nothing can cross a slice below M7, so these are the only ways in.
channel_pins = ports_matching(["clk_core", "rst_core_n", "clk_reg", "rst_reg_n", "reg_req", "reg_write",
                               "reg_addr[*]", "reg_wdata[*]", "reg_ack", "reg_error", "reg_rdata[*]"])
strip_pins = ports_matching(["scan_en", "scan_in[*]", "scan_out[*]"])
west_layers = os.environ["TOP_WEST_PIN_LAYERS"].split()
west_pitch = 0.096
for names, low, high in [(strip_pins, margin_y, strip - 0.5),
                         (channel_pins, south_y + slice_height + 0.5, north_y - 0.5)]:
    y = west_pitch * math.ceil(low / west_pitch)
    slot = 0
    for name in names:
        while slot % 2 and not m6_free(y):
            y += west_pitch
            slot += 1
        layer = west_layers[slot % 2]
        pin_height = 0.032 if layer == "M6" else 0.024
        pins.placePin(block.findBTerm(name), db.getTech().findLayer(layer), to_dbu(0), to_dbu(y), to_dbu(0.2),
                      to_dbu(pin_height), True, False)
        y += west_pitch
        slot += 1
    if y > high:
        raise SystemExit(f"west pins run to {y:.3f} um, past {high:.3f} um")
print(f"west pins: {len(channel_pins)} in the channel, {len(strip_pins)} in the strip")
print(f"M6 strap bands kept clear at the west edge: {len(strap_bands)}")

# One tie cell for each constant load. Synthesis leaves the top one TIELO, whose net reached 784 slice
# inputs along the slices' edges; detailed routing took that net over the slices on M7, dropped onto
# the M6 pins from above and stayed at 10 to 37 M6 shorts against the slices' supply pins (T3). A tie
# beside each pin keeps each of these nets a short stub in the channel. The resizer's Python call
# wants a Liberty port, which Python cannot reach in this build, so the Tcl command does it.
for cell, port in ((os.environ["TIELO_CELL"], "L"), (os.environ["TIEHI_CELL"], "H")):
    library = f"[get_name [get_property [lindex [get_lib_cells {cell}] 0] library]]"
    tcl(f"repair_tie_fanout -separation 1.0 {library}/{cell}/{port}")

# The top's own scan outputs are tied low in the RTL until the chains take them after placement: their
# new ties would be left driving nothing, so the ports stay open until then
for port in block.getBTerms():
    net = port.getNet()
    if not port.getName().startswith("scan_out[") or net is None or len(net.getITerms()) != 1:
        continue
    tie = net.getITerms()[0].getInst()
    if not tie.getMaster().getName().startswith("TIE"):
        continue
    port.disconnect()
    odb.dbInst.destroy(tie)
    odb.dbNet.destroy(net)
ties = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("TIE"))
print(f"tie cells: {ties}")

tcl("report_design_area")
design.writeDb(os.environ["OUTPUT_DB"])
