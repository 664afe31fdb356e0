#!/usr/bin/env python3
"""Floorplan of the matcher partition and of the chip, sized from synthesis."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
STDCELL_LIB = PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
# The specification's 52%. The database counts 0.76% more than this script
# does (C15: 52.6% here, 53.0% there), so 52.0% here reads about 52.4% in
# the database, inside 52% +/- 1 and with room for the cells that the RTL
# changes after C15 add under the die goal of 6.62 mm2.
UTILIZATION = 0.520
# The matcher is the congestion point. At 51.5% its global route overflowed at
# 3,260 places, with the edges packed to 90-105% by the pins' pull.
MATCH_UTILIZATION = 0.40

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_WIDTH = 702.83
SRAM_HEIGHT = 136.97
# Band between each SRAM group and the matcher, 2 x SRAM_GAP high, and the
# north group's clearance of the keep-out. At 80 um the north band overflowed
# in global routing: the banks' address and enable drivers that the placer put
# there cross it to the inner strip's ends.
SRAM_GAP = 60.0
BANK_CHANNEL = 120.0
# The two SRAMs of a strip stand apart, and the strips clear the core's west
# edge, so that each bank channel opens at both ends and in the middle. With
# the east end alone, global routing overflowed at the channels' mouths.
STRIP_GAP = 80.0
WEST_OPENING = 40.0
# The matcher sits west of the band's center, since the voter and exchange
# logic east of it meet the matcher's 404 east pins.
MATCH_WEST_SHARE = 0.3
KEEPOUT = 300.0

# Matcher outline, wide and flat like the band between the SRAM groups. At
# 1.73 the core is 771 um high (805 at 1.6), which lowers the chip's band and
# so its die.
MATCH_ASPECT = 1.73
MATCH_MARGIN_X = 16 * SITE_WIDTH
MATCH_MARGIN_Y = 2 * ROW_HEIGHT

# Pad ring: 20 pads of 80 um a side, corners of 180 um, bond pad and seal ring
# of 70 um each, so 2240 um before the gaps between pads.
PAD_WIDTH = 80.0
PAD_DEPTH = 180.0
IO_OFFSET = 140.0
PAD_GAP = 5.0
# The core ring, two 8 um lines 5 um apart and 6 um off the core, fits in 30 um
RING_SPACE = 30.0
DIE_TO_CORE = IO_OFFSET + PAD_DEPTH + RING_SPACE

# Signal pads in the order of the design plan's pad table, west and east from
# south to north, north and south from west to east.
SIGNAL_PADS = {
    # clk in the middle of its side, so that the clock root is as near the
    # north half of the core as the south half
    "west": [f"req_data_{bit}" for bit in range(11, 5, -1)]
    + ["clk"]
    + [f"req_data_{bit}" for bit in range(5, -1, -1)]
    + ["req_valid", "req_mark", "req_clk"],
    "north": [f"pa_data_{bit}" for bit in range(5, -1, -1)]
    + ["pa_frame", "pa_clk", "spi_sck", "spi_csn", "spi_mosi", "spi_miso", "rst_n", "alarm"],
    "south": [f"pb_data_{bit}" for bit in range(5, -1, -1)]
    + ["pb_frame", "pb_clk"]
    + [f"gnt_data_{bit}" for bit in range(5, -1, -1)]
    + ["gnt_frame", "gnt_clk"],
    "east": [f"cfg_data_{bit}" for bit in range(5, -1, -1)] + ["cfg_frame", "cfg_clk", "test_mode", "scan_en"],
}
SIDE_LETTER = {"west": "w", "north": "n", "south": "s", "east": "e"}
ROW_NAME = {"west": "IO_WEST", "north": "IO_NORTH", "south": "IO_SOUTH", "east": "IO_EAST"}
IO_FILLERS = "sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200"

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|katun_match)\s+(\\\S+|[\w\[\]\.]+)\s*\(", re.M)


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def liberty_areas(path):
    areas = {}
    cell = None
    for line in path.read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))
    return areas


def scan_twin(master):
    """The scan flop that scan_replace puts in place of a plain flop."""
    found = re.fullmatch(r"sg13g2_(dfrbpq?)_(\d)", master)
    return f"sg13g2_s{found.group(1)}_{found.group(2)}" if found else None


def netlist_instances(path):
    return [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(path.read_text())]


def cell_area(path, areas):
    """Standard-cell area as placed: ABC buffers removed, flops swapped for scan flops."""
    total = 0.0
    logic_cells = 0
    flops = 0
    for master, name in netlist_instances(path):
        if master not in areas or master.startswith("sg13g2_IOPad"):
            continue
        if re.match(r"sg13g2_buf_\d+$", master) and not name.startswith("u_"):
            continue
        twin = scan_twin(master)
        if twin:
            flops += 1
        total += areas[twin or master]
        if not re.match(r"sg13g2_(buf|tiehi|tielo)", master):
            logic_cells += 1
    return total, logic_cells, flops


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)
    print(f"wrote {path}")


def area_lines(die, core):
    return (
        f"export DIE_AREA = 0 0 {die[0]:.2f} {die[1]:.2f}\n"
        f"export CORE_AREA = {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}\n"
    )


def match_outline(area):
    core_area = area / MATCH_UTILIZATION
    height = snap_up(math.sqrt(core_area / MATCH_ASPECT), ROW_HEIGHT)
    width = snap_up(core_area / height, SITE_WIDTH)
    return width, height


def match_floorplan(args, areas):
    area, logic_cells, flops = cell_area(Path(args.netlist), areas)
    width, height = match_outline(area)
    core = (MATCH_MARGIN_X, MATCH_MARGIN_Y, MATCH_MARGIN_X + width, MATCH_MARGIN_Y + height)
    die = (core[2] + MATCH_MARGIN_X, core[3] + MATCH_MARGIN_Y)
    out = Path(args.out)

    write(
        out / "floorplan.mk",
        f"# Matcher: {logic_cells} logic cells, {flops} flops, {area:.0f} um2 with scan flops,\n"
        f"# {100 * area / (width * height):.1f}% of a {width:.2f} x {height:.2f} um core\n"
        + area_lines(die, core),
    )

    write(
        out / "pins.tcl",
        """# Matcher pins toward the banks and the voter

proc bank_pins {bank} {
  set names [list "st_valid\\[$bank\\]" "st_set\\[$bank\\]"]
  for {set bit [expr {8 * $bank}]} {$bit < 8 * $bank + 8} {incr bit} {
    lappend names "st_addr\\[$bit\\]"
  }
  return $names
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set middle [expr {($die_x0 + $die_x1) / 2}]

# The halves stop 10 um short of the middle, so that no pin straddles it
set west_end [expr {$middle - 10}]
set east_start [expr {$middle + 10}]

# Banks 0 and 2 sit west in the north channel, 1 and 3 east
set_io_pin_constraint -region "top:$die_x0-$west_end" -pin_names [concat [bank_pins 0] [bank_pins 2]]
set_io_pin_constraint -region "top:$east_start-$die_x1" -pin_names [concat [bank_pins 1] [bank_pins 3]]

# Banks 4 and 6 sit west in the south channel, 5 and 7 east
set_io_pin_constraint -region "bottom:$die_x0-$west_end" -pin_names [concat [bank_pins 4] [bank_pins 6]]
set_io_pin_constraint -region "bottom:$east_start-$die_x1" -pin_names [concat [bank_pins 5] [bank_pins 7]]

# Schedule and vote buses face the voter
set_io_pin_constraint -region "right:*" -pin_names [port_names {loc_* vote_*}]

# Clock, reset and test face the clock root and the request receiver
set_io_pin_constraint -region "left:*" -pin_names [port_names {clk rst_n test_mode scan_*}]
""",
    )
    print(f"matcher: {logic_cells} logic cells, {flops} flops, core {width:.2f} x {height:.2f} um")


def pad_order(side, instances):
    """Signal pads in table order with the side's supply pads spread among them."""
    letter = SIDE_LETTER[side]
    core = sorted(name for name in instances if re.fullmatch(rf"u_pad_{letter}_(vdd|vss)\d+", name))
    io = sorted(name for name in instances if re.fullmatch(rf"u_pad_{letter}_io(vdd|vss)\d+", name))
    # Alternate VDD and VSS, and core and I/O pairs
    core.sort(key=lambda name: (int(re.search(r"\d+$", name).group()), "vss" in name))
    io.sort(key=lambda name: (int(re.search(r"\d+$", name).group()), "vss" in name))
    supplies = []
    while core or io:
        if core:
            supplies.append(core.pop(0))
        if io:
            supplies.append(io.pop(0))
    signals = [f"u_pad_{port}" for port in SIGNAL_PADS[side]]
    missing = [name for name in signals if name not in instances]
    if missing:
        sys.exit(f"floorplan.py: no pad instance for {' '.join(missing)}")
    total = len(signals) + len(supplies)
    slots = {round((index + 0.5) * total / len(supplies) - 0.5): name for index, name in enumerate(supplies)}
    order = []
    for slot in range(total):
        order.append(slots[slot] if slot in slots else signals.pop(0))
    return order


def chip_floorplan(args, areas):
    instances = dict((name, master) for master, name in netlist_instances(Path(args.netlist)))
    top_area, top_cells, top_flops = cell_area(Path(args.netlist), areas)
    match_area, match_cells, match_flops = cell_area(Path(args.match_netlist), areas)
    match_width, match_height = lef_size(Path(args.match_lef), "katun_match")
    srams = sorted(name for name, master in instances.items() if master == SRAM)
    if len(srams) != 8:
        sys.exit(f"floorplan.py: expected 8 SRAMs, found {len(srams)}")
    sram_area = 8 * SRAM_WIDTH * SRAM_HEIGHT

    orders = {side: pad_order(side, instances) for side in SIGNAL_PADS}
    pads = max(len(order) for order in orders.values())
    ring_side = 2 * (IO_OFFSET + PAD_DEPTH) + pads * PAD_WIDTH + (pads + 1) * PAD_GAP

    # Core bounds: the pad ring, the north group beside the keep-out, the two
    # SRAM groups around the matcher, and utilization.
    group_height = 2 * SRAM_HEIGHT + BANK_CHANNEL
    # The north group ends one SRAM gap short of the keep-out
    core_width = max(ring_side - 2 * DIE_TO_CORE, WEST_OPENING + 2 * SRAM_WIDTH + STRIP_GAP + SRAM_GAP + KEEPOUT)
    core_height = max(ring_side - 2 * DIE_TO_CORE, 2 * group_height + match_height + 4 * SRAM_GAP)
    needed = (top_area + match_area + sram_area) / UTILIZATION
    if core_width * core_height < needed:
        core_width = needed / core_height
    # Die aspect ratio of 1.0 to 1.2, wider than tall
    if core_width + 2 * DIE_TO_CORE < core_height + 2 * DIE_TO_CORE:
        core_width = core_height
    if core_width + 2 * DIE_TO_CORE > 1.2 * (core_height + 2 * DIE_TO_CORE):
        core_height = (core_width + 2 * DIE_TO_CORE) / 1.2 - 2 * DIE_TO_CORE
    core_width = snap_up(core_width, SITE_WIDTH)
    core_height = snap_up(core_height, ROW_HEIGHT)

    die_width = math.ceil(core_width + 2 * DIE_TO_CORE)
    die_height = math.ceil(core_height + 2 * DIE_TO_CORE)
    core_x0 = snap_up(DIE_TO_CORE, SITE_WIDTH)
    core_y0 = snap_up(DIE_TO_CORE, ROW_HEIGHT)
    core = (core_x0, core_y0, core_x0 + core_width, core_y0 + core_height)
    utilization = (top_area + match_area + sram_area) / (core_width * core_height)
    aspect = die_width / die_height
    out = Path(args.out)

    write(
        out / "floorplan.mk",
        f"# Top {top_cells} and matcher {match_cells} logic cells, {top_area + match_area:.0f} um2 of cells\n"
        f"# with scan flops and {sram_area:.0f} um2 of SRAM: {100 * utilization:.1f}% of a\n"
        f"# {core_width:.2f} x {core_height:.2f} um core, die aspect {aspect:.3f}\n"
        + area_lines((die_width, die_height), core),
    )

    lines = ["# Pad ring, each side in the order of the pad table", ""]
    lines += [
        "add_global_connection -net VDD -pin_pattern {^vdd$} -power",
        "add_global_connection -net VSS -pin_pattern {^vss$} -ground",
        "add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power",
        "add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground",
        "",
        f"make_fake_io_site -name IOLibSite -width 1 -height {PAD_DEPTH:g}",
        f"make_fake_io_site -name IOLibCSite -width {PAD_DEPTH:g} -height {PAD_DEPTH:g}",
        "make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite"
        f" -offset {IO_OFFSET:g}",
    ]
    for side in ("west", "north", "east", "south"):
        direction = "south to north" if side in ("west", "east") else "west to east"
        lines += ["", f"# {side.capitalize()}, {direction}", f"place_pads -row {ROW_NAME[side]} \\"]
        lines += [f"  {name} \\" for name in orders[side][:-1]] + [f"  {orders[side][-1]}"]
    lines += [
        "",
        "# Corners, fillers between every pair of pads, bond pads",
        "place_corners sg13g2_Corner",
        f"set io_fillers {{{IO_FILLERS}}}",
    ]
    lines += [f"place_io_fill -row {ROW_NAME[side]} {{*}}$io_fillers" for side in ("north", "east", "south", "west")]
    lines += [
        "connect_by_abutment",
        "place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}",
        "source flow/chip/pad_pins.tcl",
        "remove_io_rows",
        "",
    ]
    write(out / "pads.tcl", "\n".join(lines))

    # North group: outer strip against the core edge with its pins down into
    # the channel, inner strip with its pins down into the band beside the
    # matcher. South group mirrored.
    x0, y0, x1, y1 = core
    west = snap_up(x0 + WEST_OPENING, SITE_WIDTH)
    east = snap_up(west + SRAM_WIDTH + STRIP_GAP, SITE_WIDTH)
    north_outer = y0 + snap_down(y1 - SRAM_HEIGHT - y0, ROW_HEIGHT)
    north_inner = y0 + snap_down(north_outer - BANK_CHANNEL - SRAM_HEIGHT - y0, ROW_HEIGHT)
    south_outer = y0
    south_inner = y0 + snap_up(SRAM_HEIGHT + BANK_CHANNEL, ROW_HEIGHT)
    placements = [
        (0, west, north_outer, "R0"),
        (1, east, north_outer, "R0"),
        (2, west, north_inner, "R0"),
        (3, east, north_inner, "R0"),
        (4, west, south_outer, "MX"),
        (5, east, south_outer, "MX"),
        (6, west, south_inner, "MX"),
        (7, east, south_inner, "MX"),
    ]
    band_bottom = south_inner + SRAM_HEIGHT
    band_top = north_inner
    match_x = snap_down(x0 + MATCH_WEST_SHARE * (x1 - x0 - match_width), SITE_WIDTH)
    match_y = y0 + snap_down((band_bottom + band_top - match_height) / 2 - y0, ROW_HEIGHT)
    keepout = (x1 - KEEPOUT, y1 - KEEPOUT, x1, y1)

    lines = [
        "# SRAM groups, matcher and keep-out",
        "",
        "proc bank_sram {bank} {",
        f"  foreach inst [[ord::get_db_block] getInsts] {{",
        f"    if {{[[$inst getMaster] getName] ne \"{SRAM}\"}} continue",
        "    if {[regexp \"g_bank\\\\W+$bank\\\\W\" [$inst getName]]} {",
        "      return [$inst getName]",
        "    }",
        "  }",
        "  error \"no SRAM for bank $bank\"",
        "}",
        "",
        "# North group, banks 0 to 3",
    ]
    for bank, x, y, orient in placements:
        if bank == 4:
            lines += ["", "# South group, banks 4 to 7"]
        lines.append(f"place_macro -macro_name [bank_sram {bank}] -location {{{x:.2f} {y:.2f}}} -orientation {orient}")
    lines += [
        "",
        "# Matcher in the center band",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if {[[$inst getMaster] getName] eq \"katun_match\"} {",
        f"    place_macro -macro_name [$inst getName] -location {{{match_x:.2f} {match_y:.2f}}} -orientation R0",
        "  }",
        "}",
        "",
        "# Keep-out for the monitor: no rows, no cells, no signal routing",
        "set block [ord::get_db_block]",
        "set dbu [$block getDefUnits]",
        "lassign [list " + " ".join(f"{value:.2f}" for value in keepout) + "] keep_x0 keep_y0 keep_x1 keep_y1",
        "foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {",
        "  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \\",
        "    [expr {round($keep_x0 * $dbu)}] [expr {round($keep_y0 * $dbu)}] \\",
        "    [expr {round($keep_x1 * $dbu)}] [expr {round($keep_y1 * $dbu)}]",
        "}",
        "",
        "# Rows that reach into the keep-out end at its west edge. No placement",
        "# blockage: global placement counts one against every region's area.",
        "foreach row [$block getRows] {",
        "  set box [$row getBBox]",
        "  if {[$box yMax] <= round($keep_y0 * $dbu) || [$box xMax] <= round($keep_x0 * $dbu)} continue",
        "  set site [$row getSite]",
        "  set sites [expr {(round($keep_x0 * $dbu) - [$box xMin]) / [$site getWidth]}]",
        "  set name [$row getName]",
        "  set orient [$row getOrient]",
        "  set origin [$row getOrigin]",
        "  odb::dbRow_destroy $row",
        "  if {$sites > 0} {",
        "    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]",
        "  }",
        "}",
        "",
    ]
    write(out / "macros.tcl", "\n".join(lines))
    print(
        f"chip: top {top_cells} + matcher {match_cells} logic cells, die {die_width} x {die_height} um,"
        f" core {core_width:.2f} x {core_height:.2f} um, utilization {100 * utilization:.1f}%"
    )


def lef_size(path, macro):
    text = path.read_text()
    found = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"floorplan.py: no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def main():
    global WEST_OPENING, STRIP_GAP, MATCH_WEST_SHARE, SRAM_GAP
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["match", "chip"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--match-netlist")
    parser.add_argument("--match-lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--west-opening", type=float, help=f"chip: SRAM strips' clearance of the core's west edge (default {WEST_OPENING:g} um)")
    parser.add_argument("--strip-gap", type=float, help=f"chip: gap between the two SRAMs of a strip (default {STRIP_GAP:g} um)")
    parser.add_argument("--sram-gap", type=float, help=f"chip: gap between the matcher and each SRAM group, half of it (default {SRAM_GAP:g} um)")
    parser.add_argument("--match-west-share", type=float, help=f"chip: share of the band's free width west of the matcher (default {MATCH_WEST_SHARE:g})")
    args = parser.parse_args()
    WEST_OPENING = args.west_opening if args.west_opening is not None else WEST_OPENING
    STRIP_GAP = args.strip_gap if args.strip_gap is not None else STRIP_GAP
    SRAM_GAP = args.sram_gap if args.sram_gap is not None else SRAM_GAP
    MATCH_WEST_SHARE = args.match_west_share if args.match_west_share is not None else MATCH_WEST_SHARE
    areas = liberty_areas(STDCELL_LIB)
    if args.level == "match":
        match_floorplan(args, areas)
    else:
        if not (args.match_netlist and args.match_lef):
            parser.error("chip needs --match-netlist and --match-lef")
        chip_floorplan(args, areas)


if __name__ == "__main__":
    main()
