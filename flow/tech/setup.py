#!/usr/bin/env python3
"""Build the technology set-up in build/tech from the installed ASAP7 platform."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
LIB_GROUPS = [
    "AO_{vt}_{corner}_nldm_211120.lib.gz",
    "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "OA_{vt}_{corner}_nldm_211120.lib.gz",
    "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "SEQ_{vt}_{corner}_nldm_220123.lib",
]
MACRO = "fakeram7_256x32"

# Extra don't-use cells on top of the platform's list
OWN_DONT_USE = [
    # no scan twin with a Q output, so synthesis must not pick it
    "DFFHQx4_ASAP7_75t_*",
    "DFFLQx4_ASAP7_75t_*",
    # falling-edge flops and latches have no place in this design
    "DFFLQN*_ASAP7_75t_*",
    "DHLx*_ASAP7_75t_*",
    "DLLx*_ASAP7_75t_*",
]

# M7 reservation: 62 tracks blocked in every 186, one third of the layer
M7_PITCH = 0.064
M7_OFFSET = 0.016
BAND_TRACKS = 62
BAND_PERIOD_TRACKS = 3 * BAND_TRACKS

ROUTING = {
    "signal": ("M2", "M7"),
    "clock": ("M4", "M7"),
    # M2 carries the cell pins, so it gets the largest reduction
    "adjust": {"M2": 0.50, "M3": 0.30, "M4": 0.25, "M5": 0.20, "M6": 0.20, "M7": 0.10},
}


def fail(message):
    print(f"setup.py: {message}", file=sys.stderr)
    sys.exit(1)


def existing(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return str(path)


def platform_dont_use(config):
    text = config.read_text()
    cells = []
    for match in re.finditer(r"^export DONT_USE_CELLS\s*\+?=\s*(.*)$", text, re.M):
        cells += match.group(1).split()
    if not cells:
        fail(f"no DONT_USE_CELLS in {config}")
    return cells


def rcx_layer(rules, metal):
    """Resistance (kohm/um) and capacitance (fF/um) of a metal from the extraction rules."""
    lines = rules.read_text().splitlines()

    def table(header):
        try:
            start = lines.index(header)
        except ValueError:
            fail(f"no '{header}' in {rules}")
        return [float(v) for v in lines[start + 2].split()]

    resistance = table(f"Metal {metal} RESOVER 0")[-1]
    # coupling plus fringe at minimum spacing over the substrate, in pF/um
    row = table(f"Metal {metal} OVER 0")
    capacitance = (row[1] + row[2]) * 1000.0
    return resistance, capacitance


# Wire RC fitted to extraction
# Extracted over estimated totals per layer on the routed database of run
# final-4 (before table in runs/rc_fit.rst), where the platform's values read 12% to 69%
# high. The platform's resistance and capacitance per um of each layer are
# scaled by these factors.
RC_FIT = {
    "M2": (0.6727, 0.5931),
    "M3": (0.7426, 0.7178),
    "M4": (0.8406, 0.8177),
    "M5": (0.8967, 0.7129),
    "M6": (0.9134, 0.8955),
    "M7": (0.9356, 0.9388),
}


def platform_rc(set_rc):
    """The platform's wire RC per layer and resistance per via layer."""
    wires = {}
    vias = {}
    for line in Path(set_rc).read_text().splitlines():
        match = re.match(r"^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            wires[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = re.match(r"^set_layer_rc -via (V\d) -resistance (\S+)", line)
        if match:
            vias[match.group(1)] = float(match.group(2))
    return wires, vias


def fitted_layer_rc(set_rc):
    """Fitted resistance and capacitance per um of each layer in RC_FIT."""
    wires, _ = platform_rc(set_rc)
    values = {}
    for layer, (res_scale, cap_scale) in RC_FIT.items():
        if layer not in wires:
            fail(f"{set_rc} gives no RC for {layer}")
        res, cap = wires[layer]
        values[layer] = (res * res_scale, cap * cap_scale)
    return values


# Global-route estimate after routing
# The estimate joins each pin to its route above the V1 via, so V1 lies on
# no driver-to-load path, and its routes have fewer vias than the detailed
# route. The vias above V1 therefore carry the platform's resistance times
# VIA_FIT, and M3, M5 and M6 capacitance are scaled once more by
# ROUTE_CAP_FIT. VIA_FIT is fitted to the extraction of run final-8; the M3
# factor to the mean M3 capacitance error of runs -6 and -7 with the other
# fits in place, -4.46% and -5.65%, so 1 / (1 - 0.0506). The M5 and M6
# factors are fitted to the current RTL's layouts: M5 read +5.89% on run -15
# with 0.934 in place, so 0.934 / 1.0589; M6 read +8.42% on run -14 and
# +6.85% on run -15 with no factor, so 1 / 1.0764 (runs/rc_fit.rst).
# M7 carries a few signal nets and no other signal wire lies beside them, so
# its factor comes from the extraction of 8,378 isolated probe wires, 8 um
# long, laid in the free M7 tracks of run -16's routed database
# (scripts/records/m7_probes.tcl): 0.1090 fF/um on average at 0.16 um or
# more from a supply strap, where the route stage's keep-outs hold signal
# wires (route_m7_keepout in flow/settings/route.tcl), against 0.1380 fF/um
# from RC_FIT, so 0.1090 / 0.1380.
VIA_FIT = {"V2": 1.36, "V3": 1.36, "V4": 1.36, "V5": 1.36, "V6": 1.36, "V7": 1.36}
ROUTE_CAP_FIT = {"M3": 1.053, "M5": 0.882, "M6": 0.929, "M7": 0.790}


def route_rc_lines(set_rc):
    """Body of via_rc.tcl: per-corner RC of the global-route estimate."""
    _, vias = platform_rc(set_rc)
    layers = fitted_layer_rc(set_rc)
    lines = []
    for via, scale in VIA_FIT.items():
        if via not in vias:
            fail(f"{set_rc} gives no resistance for {via}")
        lines.append(f"  set_layer_rc -via {via} -resistance {vias[via] * scale:.5e} -corner $corner\n")
    for layer, scale in ROUTE_CAP_FIT.items():
        res, cap = layers[layer]
        lines.append(f"  set_layer_rc -layer {layer} -resistance {res:.5e} -capacitance {cap * scale:.5e} -corner $corner\n")
    return lines


# Placement estimate of signal wires
# The placement estimate (set_wire_rc -signal over M2 to M4 on Steiner trees)
# against extraction, net by net on the routed database of run -10 (runs/rc_fit.rst):
# the data nets' wire capacitance reads 52,034 fF against 66,789 fF extracted
# and their joining resistance 16.5 against 26.9 Mohm, so the estimate's
# resistance and capacitance per um are scaled by the ratios. Its worst setup
# slack on that database was +38.5 ps against -2.4 ps extracted, which the
# stages before global route took as hidden margin. Clock wires keep their
# own setting (cts_wire_layer).
PLACE_FIT = {"resistance": 1.629, "capacitance": 1.284}


def tcl_list(items):
    return "[list " + " ".join(f"{{{item}}}" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"])
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for vt in args.vt:
        if vt not in VT_TAGS:
            fail(f"unknown threshold flavour {vt}")
    primary = VT_TAGS[args.vt[0]]

    # LEF and Liberty
    lib_dir = platform / "lib" / "NLDM"
    tech_lef = existing(platform / "lef" / "asap7_tech_1x_201209.lef")
    cell_lefs = [existing(platform / "lef" / f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef") for vt in args.vt]
    macro_lef = existing(platform / "lef" / f"{MACRO}.lef")
    macro_lib = existing(lib_dir / f"{MACRO}.lib")
    # ABC reads no gzip, so compressed Liberty is unpacked into build/tech/lib
    unpacked = out / "lib"
    unpacked.mkdir(exist_ok=True)

    def liberty(name):
        source = Path(existing(lib_dir / name))
        if source.suffix != ".gz":
            return str(source)
        target = unpacked / source.stem
        if not target.is_file() or target.stat().st_mtime < source.stat().st_mtime:
            with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                plain.write(packed.read())
        return str(target.resolve())

    libs = {}
    for corner in ("SS", "FF", "TT"):
        libs[corner] = [
            liberty("asap7sc7p5t_" + group.format(vt=vt, corner=corner))
            for vt in args.vt
            for group in LIB_GROUPS
        ]
    gds = [existing(platform / "gds" / f"asap7sc7p5t_28_{VT_TAGS[vt]}_220121a.gds") for vt in args.vt]
    layer_map = existing(platform / "KLayout" / "asap7.lyt")
    rcx_rules = platform / "rcx_patterns.rules"
    set_rc = existing(platform / "setRC.tcl")
    tracks = existing(platform / "openRoad" / "make_tracks.tcl")

    dont_use = platform_dont_use(platform / "config.mk") + OWN_DONT_USE

    # cell lists, primary flavour first
    def cell(name, tag=primary):
        return f"{name}_ASAP7_75t_{tag}"

    cells = {
        "tap": cell("TAPCELL"),
        "tie_high": cell("TIEHIx1"),
        "tie_low": cell("TIELOx1"),
        "clock_buffers": [cell("BUFx4"), cell("BUFx8"), cell("BUFx12")],
        "clock_root": cell("BUFx12"),
        "hold_buffers": [cell("BUFx2")],
        "fillers": [cell(name) for name in ("DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1",
                                            "FILLER", "FILLERxp5")],
        "scan_flop": cell("SDFHx1"),
        "port_buffer": cell("BUFx2"),
    }

    m8_res, m8_cap = rcx_layer(rcx_rules, 8)
    m9_res, m9_cap = rcx_layer(rcx_rules, 9)

    header = "# Generated by flow/tech/setup.py from the installed platform; do not edit.\n"

    with open(out / "tech.tcl", "w") as f:
        f.write(header)
        f.write(f"set tech_lef {{{tech_lef}}}\n")
        f.write(f"set cell_lefs {tcl_list(cell_lefs)}\n")
        f.write(f"set macro_lefs {tcl_list([macro_lef])}\n")
        f.write(f"set macro_libs {tcl_list([macro_lib])}\n")
        f.write(f"set macro_name {MACRO}\n")
        f.write(f"set slow_libs {tcl_list(libs['SS'])}\n")
        f.write(f"set fast_libs {tcl_list(libs['FF'])}\n")
        f.write(f"set typical_libs {tcl_list(libs['TT'])}\n")
        f.write(f"set cell_gds {tcl_list(gds)}\n")
        f.write(f"set layer_map {{{layer_map}}}\n")
        f.write(f"set rcx_rules {{{rcx_rules}}}\n")
        f.write(f"set make_tracks {{{tracks}}}\n")
        f.write(f"set site_name asap7sc7p5t\n")
        f.write(f"set vt_order {tcl_list(args.vt)}\n")
        f.write(f"set dont_use {tcl_list(dont_use)}\n")
        for key, value in cells.items():
            if isinstance(value, list):
                f.write(f"set {key} {tcl_list(value)}\n")
            else:
                f.write(f"set {key} {value}\n")
        f.write(f"set routing_layers {{{ROUTING['signal'][0]} {ROUTING['signal'][1]}}}\n")
        f.write(f"set m7_band_width {BAND_TRACKS * M7_PITCH:.3f}\n")
        f.write(f"set m7_band_pitch {BAND_PERIOD_TRACKS * M7_PITCH:.3f}\n")

    with open(out / "rc.tcl", "w") as f:
        f.write(header)
        f.write(f"source {{{set_rc}}}\n")
        f.write("# Fitted to extraction (RC_FIT in flow/tech/setup.py)\n")
        for layer, (res, cap) in fitted_layer_rc(set_rc).items():
            f.write(f"set_layer_rc -layer {layer} -resistance {res:.5e} -capacitance {cap:.5e}\n")
        f.write("# Placement estimates: signal wires on the layers that carry most of them,\n")
        f.write("# scaled to extraction (PLACE_FIT in flow/tech/setup.py)\n")
        f.write("set_wire_rc -signal -layers {M2 M3 M4}\n")
        f.write("set place_scene [sta::cmd_scene]\n")
        f.write("set_wire_rc -signal \\\n")
        f.write("  -resistance [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $place_scene] * 1e-6 * "
                f"{PLACE_FIT['resistance']}}}]] \\\n")
        f.write("  -capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $place_scene] * 1e-6 * "
                f"{PLACE_FIT['capacitance']}}}]]\n")
        f.write("# The platform gives M8 and M9 no resistance, which stops the grid analysis\n")
        f.write(f"set_layer_rc -layer M8 -resistance {m8_res:.5e} -capacitance {m8_cap:.5e}\n")
        f.write(f"set_layer_rc -layer M9 -resistance {m9_res:.5e} -capacitance {m9_cap:.5e}\n")

    # Extraction takes its via resistance from the database, where
    # set_layer_rc without -corner would write it, so every line names a corner.
    with open(out / "via_rc.tcl", "w") as f:
        f.write(header)
        f.write("# Global-route estimate after routing (VIA_FIT and ROUTE_CAP_FIT in flow/tech/setup.py)\n")
        f.write("foreach corner [sta::scenes] {\n")
        f.writelines(route_rc_lines(set_rc))
        f.write("}\n")

    with open(out / "route_layers.tcl", "w") as f:
        f.write(header)
        signal, clock = ROUTING["signal"], ROUTING["clock"]
        f.write(f"set_routing_layers -signal {signal[0]}-{signal[1]} -clock {clock[0]}-{clock[1]}\n")
        for layer, value in ROUTING["adjust"].items():
            f.write(f"set_global_routing_layer_adjustment {layer} {value:.2f}\n")

    # The bands run the full height of the die, centred in every period.
    with open(out / "m7_bands.tcl", "w") as f:
        f.write(header)
        f.write(f"""set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set band_width [expr {{round({BAND_TRACKS * M7_PITCH} * $dbu)}}]
set band_period [expr {{round({BAND_PERIOD_TRACKS * M7_PITCH} * $dbu)}}]
set track_pitch [expr {{round({M7_PITCH} * $dbu)}}]
set track_offset [expr {{round({M7_OFFSET} * $dbu)}}]

# edges halfway between tracks, so each band covers exactly {BAND_TRACKS} of them
set x [expr {{[$die xMin] + $track_offset - $track_pitch / 2 + $band_width}}]
set bands 0
while {{$x + $band_width <= [$die xMax]}} {{
  odb::dbObstruction_create $block $layer $x [$die yMin] [expr {{$x + $band_width}}] [$die yMax]
  incr bands
  set x [expr {{$x + $band_period}}]
}}
puts "M7 reservation: $bands bands of [expr {{$band_width / double($dbu)}}] um every [expr {{$band_period / double($dbu)}}] um"
""")

    with open(out / "dont_use.txt", "w") as f:
        f.write(header)
        f.write("\n".join(dont_use) + "\n")

    print(f"setup.py: wrote {out} with {', '.join(args.vt)}; M8 {m8_res:.3e} kohm/um, M9 {m9_res:.3e} kohm/um")


if __name__ == "__main__":
    main()
