#!/usr/bin/env python3
"""Compares the block's timing models with flat timing of the same routed layout, port by port.

model_compare.py --handoff DIR --corners SS FF [--modes func shift] --out FILE.csv [--summary FILE.rst] [--bound PS]

For each corner, one OpenSTA session reads the extracted netlist with the corner's cell libraries and the corner's
SPEF (flat), and one reads the block's timing model of that corner inside a wrapper with the same ports (model). Both
get the same bare constraints: the two clocks on their ports, propagated, scan_en and scan_mode low, no uncertainty
and no derates (the models are written without them), every input driven with a 20 ps transition at zero input delay
and every output loaded with 4 fF at zero output delay. From each port's worst path the script takes the input's
setup and hold requirement at the port (period minus setup slack, and minus hold slack) and the output's latest and
earliest clock-to-output time, and from the flat session the clock's latency at the registers that the port paths
reach. Any session that fails, or any port that one session times and the other not, fails the comparison.

The shift mode is compared in the same way with the shift-mode models, scan_en and scan_mode high, the periods of the
hand-off's shift-mode constraints, and the scan ports timed as well.

With --bound, the summary also lists every port figure whose model and flat values lie more than PS apart, or which
one view gives and the other does not, so that each can be explained where the summary is read.
"""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
VTS = ("L", "R", "SL")
MACROS = ("fakeram_256x128", "fakeram7_256x256")
PERIODS = {"core_clk": 740.0, "fab_clk": 2000.0}
CLOCK_OF = (("ahb_", "fab_clk"), ("fab_rst_n", "fab_clk"), ("", "core_clk"))
SCAN_PORTS_OF_FAB_CLK = ("scan_in[15]", "scan_out[15]")
SESSIONS_AT_ONCE = 2

# The kit's clock gates (ICGx) lose their rising CLK to GCLK arc in OpenSTA when SE is held high by case analysis, and
# scan_en drives their SE pins as well as the scan flip-flops'. The flat shift session therefore holds scan_en high at
# the flip-flops alone, which leaves the gates passing the clock as they do in the chip's shift mode.
FLAT_SHIFT_CASE = """set_case_analysis 1 [get_ports scan_mode]
set scan_enables {}
foreach pin [get_pins */SE] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} { lappend scan_enables $pin }
}
if {![llength $scan_enables]} { error "no scan flip-flop enables" }
set_case_analysis 1 $scan_enables
puts "model_compare: scan_en held high at [llength $scan_enables] flip-flops"
"""

TRANSITION_PS = 20.0
LOAD_FF = 4.0

# The block's constraints bound the synchronised reset inputs by a maximum delay and remove their hold check, so the
# models have no hold arc on them; the flat timing here still shows one.
NO_HOLD_ARC = {"core_rst_n", "fab_rst_n"}

# interface groups of the summary, by port name and kind
GROUPS = (
    ("link inputs", r"^link_(?!ready)", "input"),
    ("link_ready", r"^link_ready$", "output"),
    ("DMA and status ready inputs", r"^(dma|sts)_ready$", "input"),
    ("DMA and status outputs", r"^(dma|sts)_", "output"),
    ("AHB-Lite inputs", r"^ahb_h(sel|addr|trans|write|size|ready$|wdata)", "input"),
    ("AHB-Lite outputs", r"^ahb_h(readyout|resp|rdata)", "output"),
    ("resets", r"_rst_n$", "input"),
)
SCAN_GROUPS = (
    ("scan inputs", r"^scan_in", "input"),
    ("scan outputs", r"^scan_out", "output"),
)


def cell_libraries(corner):
    libraries = []
    for vt in VTS:
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            date = "220122" if group == "INVBUF" else "211120"
            libraries.append(f"{NLDM}/asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{date}.lib.gz")
        libraries.append(f"{NLDM}/asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib")
    libraries += [f"{NLDM}/{macro}.lib" for macro in MACROS]
    return libraries


def module_ports(netlist, top):
    """Ports of the top module as (direction, name, width) from the netlist's header."""
    ports = []
    with open(netlist) as text:
        inside = False
        for line in text:
            if re.match(rf"module {top}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 0
                ports.append((direction, name, width))
            elif ports and not line.strip().startswith(("input", "output")) and line.strip():
                break
    if not ports:
        raise SystemExit(f"model_compare: no ports of module {top} in {netlist}")
    return ports


def wrapper(ports, top):
    lines = ["module rxe_wrap ("]
    lines.append(",\n".join(f"  {name}" for _, name, _ in ports))
    lines.append(");")
    for direction, name, width in ports:
        span = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {direction} {span}{name};")
    lines.append(f"  {top} u_rxe (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def shift_periods(sdc):
    """the clock periods of the hand-off's shift-mode constraints"""
    periods = dict(re.findall(r"create_clock -name (\w+) -period ([\d.]+)", open(sdc).read()))
    if set(periods) != set(PERIODS):
        raise SystemExit(f"model_compare: clocks {sorted(periods)} in {sdc}, not {sorted(PERIODS)}")
    return {clock: float(period) for clock, period in periods.items()}


def session_script(libraries, netlist, top, spef, result, shift=False, periods=PERIODS):
    reads = "\n".join(f"read_liberty {path}" for path in libraries)
    spef_line = f"read_spef {spef}" if spef else ""
    delays = []
    if shift:
        delays.append(f'    if {{$name in {{{" ".join(SCAN_PORTS_OF_FAB_CLK)}}}}} {{ return fab_clk }}')
    for prefix, clock in CLOCK_OF:
        delays.append(f'    if {{[string match "{prefix}*" $name]}} {{ return {clock} }}')

    case_analysis = FLAT_SHIFT_CASE if shift and spef else f"set_case_analysis {int(shift)} [get_ports {{scan_en scan_mode}}]"

    # The scan ports are timed in the shift mode only.
    skipped_inputs = "$name in {core_clk fab_clk scan_en scan_mode}"
    skipped_outputs = ""
    if not shift:
        skipped_inputs += " || [string match scan_in* $name]"
        skipped_outputs = "    if {[string match scan_out* $name]} continue\n"
    return f"""{reads}
read_verilog {netlist}
link_design {top}
{spef_line}
create_clock -name core_clk -period {periods['core_clk']} [get_ports core_clk]
create_clock -name fab_clk -period {periods['fab_clk']} [get_ports fab_clk]
set_clock_groups -asynchronous -group core_clk -group fab_clk
set_propagated_clock [all_clocks]
{case_analysis}
set_input_transition {TRANSITION_PS} [all_inputs]
set_load {LOAD_FF} [all_outputs]

proc clock_of {{name}} {{
{chr(10).join(delays)}
}}
set data_inputs {{}}
foreach port [all_inputs] {{
    set name [get_full_name $port]
    if {{{skipped_inputs}}} continue
    set_input_delay 0 -clock [clock_of $name] $port
    lappend data_inputs $port
}}
set data_outputs {{}}
foreach port [all_outputs] {{
    set name [get_full_name $port]
{skipped_outputs}    set_output_delay 0 -clock [clock_of $name] $port
    lappend data_outputs $port
}}

# A path end lives only until the next search, so each search's figures are taken at once.
proc worst {{kind end args}} {{
    set ends [find_timing_paths {{*}}$args -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {{![llength $ends]}} {{ return {{}} }}
    set path [lindex $ends 0]
    list [get_property $path slack] [get_full_name [get_property $path $end]]
}}
# A clock pin without a rising arrival (INF, as behind a clock gate whose SE is held high) is left out and counted.
proc midway {{pin}} {{
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {{![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9}} {{
        return ""
    }}
    expr {{($late + $early) / 2}}
}}
# the clock's arrival at the clock pin of the register that holds a pin, midway between its rising-edge
# arrivals of the early and late analysis; none where a path ends at a port, as shift-mode reset paths can
proc clock_latency {{pin_name}} {{
    set pin [get_pins -quiet $pin_name]
    if {{![llength $pin]}} {{ return "" }}
    foreach candidate [get_pins -of_objects [$pin instance]] {{
        if {{[get_property $candidate direction] ne "input" || ![sta::is_clock $candidate]}} continue
        return [midway $candidate]
    }}
    return ""
}}

set out [open {result} w]
foreach port $data_inputs {{
    set name [get_full_name $port]
    set period [expr {{[clock_of $name] eq "core_clk" ? {periods['core_clk']} : {periods['fab_clk']}}}]
    set setup [worst max endpoint -from $port]
    set hold [worst min endpoint -from $port]
    set setup_value [expr {{[llength $setup] ? $period - [lindex $setup 0] : "NA"}}]
    set hold_value [expr {{[llength $hold] ? -[lindex $hold 0] : "NA"}}]
    set latency [expr {{[llength $setup] ? [clock_latency [lindex $setup 1]] : ""}}]
    puts $out "$name,input,$setup_value,$hold_value,$latency"
}}
foreach port $data_outputs {{
    set name [get_full_name $port]
    set period [expr {{[clock_of $name] eq "core_clk" ? {periods['core_clk']} : {periods['fab_clk']}}}]
    set late [worst max startpoint -to $port]
    set early [worst min startpoint -to $port]
    set late_value [expr {{[llength $late] ? $period - [lindex $late 0] : "NA"}}]
    set early_value [expr {{[llength $early] ? [lindex $early 0] : "NA"}}]
    set latency [expr {{[llength $late] ? [clock_latency [lindex $late 1]] : ""}}]
    puts $out "$name,output,$late_value,$early_value,$latency"
}}
# the clocks' latency at every register and macro clock pin, rising edge, early and late analysis
foreach clock {{core_clk fab_clk}} {{
    set low 1e9
    set high -1e9
    set sum 0.0
    set count 0
    set skipped 0
    foreach pin [all_registers -clock $clock -clock_pins] {{
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {{$early eq "" || $late eq ""}} continue
        if {{[midway $pin] eq ""}} {{
            incr skipped
            continue
        }}
        set low [expr {{min($low, $early)}}]
        set high [expr {{max($high, $late)}}]
        set sum [expr {{$sum + ($early + $late) / 2}}]
        incr count
    }}
    if {{$count}} {{ puts $out "$clock,clock,$low,$high,[expr {{$sum / $count}}]" }}
    if {{$skipped}} {{ puts "model_compare: $skipped clock pins of $clock without a finite arrival left out" }}
}}
close $out
puts "model_compare: session done"
"""


def read_result(path):
    values = {}
    with open(path) as stream:
        for row in csv.reader(stream):
            name, kind, first, second, latency = row
            values[name] = (kind, first, second, latency)
    return values


def model_clock_paths(path, clock):
    """min and max clock tree path of a clock pin in a timing model, rising, at the comparison's input transition"""
    text = open(path).read()
    start = text.index(f'pin("{clock}")')
    block = text[start:text.index("\n    pin(", start + 1)]
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(rf"timing_type : {kind};\s*cell_rise\((\w+)\) {{\s*values\(\"([^\"]+)\"\)", block)
        if not match:
            raise SystemExit(f"model_compare: no {kind} on {clock} in {path}")
        template = re.search(rf"lu_table_template\({match.group(1)}\) {{[^}}]*index_1\(\"([^\"]+)\"\)", text).group(1)
        index = [float(value) for value in template.split(",")]
        values = [float(value) for value in match.group(2).split(",")]
        for low, high, left, right in zip(index, index[1:], values, values[1:]):
            if low <= TRANSITION_PS <= high:
                found[kind] = left + (right - left) * (TRANSITION_PS - low) / (high - low)
                break
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


def number(text):
    return None if text in ("", "NA") else float(text)


def tag(mode, corner):
    return corner if mode == "func" else f"{mode}_{corner}"


def run_session(session):
    script, log = session
    with open(log, "w") as stream:
        return subprocess.run(["sta", "-no_init", "-exit", script], stdout=stream, stderr=subprocess.STDOUT).returncode


def write_tables(stream, lines, clocks):
    rule = "======  ============================  ======  =====  ============================  ============================  ==========\n"
    stream.write(rule)
    stream.write("Corner  Ports                         Kind    Count  Setup or latest output,       Hold or earliest output,      Mean clock\n")
    stream.write("                                                     flat / model / most apart     flat / model / most apart     at regs\n")
    stream.write(rule)
    for corner, title, kind, count, first, second, mean in lines:
        stream.write(f"{corner:<6}  {title:<28}  {kind:<6}  {count:<5}  {' / '.join(first):<28}  {' / '.join(second):<28}  {mean}\n")
    stream.write(rule)
    stream.write("\n======  ========  ==========================  ==========================  ==========\n")
    stream.write("Corner  Clock     Earliest, flat / model      Latest, flat / model        Mean, flat\n")
    stream.write("======  ========  ==========================  ==========================  ==========\n")
    for corner, clock, low, model_low, high, model_high, mean in clocks:
        stream.write(f"{corner:<6}  {clock:<8}  {f'{low:.1f} / {model_low:.1f}':<26}  {f'{high:.1f} / {model_high:.1f}':<26}  {mean:.1f}\n")
    stream.write("======  ========  ==========================  ==========================  ==========\n")


def write_beyond(stream, rows, bound):
    """Every port figure whose flat and model values lie more than bound ps apart, or that one view lacks."""
    names = {"input": ("setup", "hold"), "output": ("latest output", "earliest output")}
    beyond = []
    for mode, corner, name, kind, flat_a, model_a, flat_b, model_b, _ in rows:
        for figure, flat, model in ((names[kind][0], flat_a, model_a), (names[kind][1], flat_b, model_b)):
            flat, model = number(flat), number(model)
            if flat is None and model is None:
                continue
            if flat is None or model is None or abs(model - flat) > bound:
                difference = f"{model - flat:+.1f}" if flat is not None and model is not None else "-"
                beyond.append((mode, corner, name, figure, "none" if flat is None else f"{flat:.1f}",
                               "none" if model is None else f"{model:.1f}", difference))
    stream.write(f"\n.. rubric:: Port figures more than {bound:g} ps apart, or in one view only\n\n")
    if not beyond:
        stream.write("None.\n")
        return
    width = max(20, max(len(row[2]) for row in beyond))
    rule = f"=====  ======  {'=' * width}  ===============  ========  ========  ==========\n"
    stream.write(rule)
    stream.write(f"Mode   Corner  {'Port':<{width}}  Figure           Flat      Model     Model-flat\n")
    stream.write(rule)
    for mode, corner, name, figure, flat, model, difference in beyond:
        stream.write(f"{mode:<5}  {corner:<6}  {name:<{width}}  {figure:<15}  {flat:<8}  {model:<8}  {difference}\n")
    stream.write(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", choices=("func", "shift"), default=["func"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--work")
    parser.add_argument("--top", default="rxe")
    parser.add_argument("--bound", type=float, help="list every port figure whose views differ by more than this, ps")
    arguments = parser.parse_args()

    # A functional comparison alone keeps the released file names, CSV columns and summary.
    only_func = arguments.modes == ["func"]
    handoff = os.path.abspath(arguments.handoff)
    top = arguments.top
    netlist = f"{handoff}/{top}.v"
    work = arguments.work or tempfile.mkdtemp(prefix="model_compare_")
    os.makedirs(work, exist_ok=True)
    with open(f"{work}/rxe_wrap.v", "w") as stream:
        stream.write(wrapper(module_ports(netlist, top), top))

    sessions = []
    for mode in arguments.modes:
        shift = mode == "shift"
        periods = shift_periods(f"{handoff}/{top}_shift.sdc") if shift else PERIODS
        for corner in arguments.corners:
            for view in ("flat", "model"):
                stem = f"{work}/{view}_{tag(mode, corner)}"
                if os.path.exists(f"{stem}.csv"):
                    os.remove(f"{stem}.csv")
                if view == "flat":
                    text = session_script(cell_libraries(corner), netlist, top, f"{handoff}/{top}_{corner}.spef",
                                          f"{stem}.csv", shift, periods)
                else:
                    text = session_script([f"{handoff}/{top}_{tag(mode, corner)}.lib"], f"{work}/rxe_wrap.v", "rxe_wrap",
                                          None, f"{stem}.csv", shift, periods)
                with open(f"{stem}.tcl", "w") as stream:
                    stream.write(text)
                sessions.append((view, corner if only_func else f"{mode} {corner}", stem))

    # Every flat session holds the whole netlist and its parasitics, so two run at a time, on one thread each.
    with concurrent.futures.ThreadPoolExecutor(SESSIONS_AT_ONCE) as pool:
        statuses = list(pool.map(run_session, [(f"{stem}.tcl", f"{stem}.log") for _, _, stem in sessions]))
    for (view, label, stem), status in zip(sessions, statuses):
        log = f"{stem}.log"
        if status != 0 or "model_compare: session done" not in open(log).read() or not os.path.exists(f"{stem}.csv"):
            raise SystemExit(f"model_compare: the {view} session at {label} failed (status {status}), see {log}")
        for line in open(log):
            if "without a finite arrival" in line:
                print(f"NOTE {label} {view}: {line.split(':', 1)[1].strip()}")

    rows = []
    problems = []
    summary = []
    clocks = []
    for mode in arguments.modes:
        groups = GROUPS if mode == "func" else GROUPS + SCAN_GROUPS
        for corner in arguments.corners:
            label = corner if only_func else f"{mode} {corner}"
            flat = read_result(f"{work}/flat_{tag(mode, corner)}.csv")
            model = read_result(f"{work}/model_{tag(mode, corner)}.csv")
            for clock in PERIODS:
                if clock not in flat:
                    problems.append(f"{label}: no clock latency of {clock} in the flat session")
                    continue
                _, low, high, mean = flat.pop(clock)
                model.pop(clock, None)
                model_low, model_high = model_clock_paths(f"{handoff}/{top}_{tag(mode, corner)}.lib", clock)
                clocks.append((mode, corner, clock, float(low), model_low, float(high), model_high, float(mean)))
                print(f"model_compare: {label} {clock} latency at the registers and macros: earliest flat {float(low):.1f} "
                      f"model {model_low:.1f}, latest flat {float(high):.1f} model {model_high:.1f}, mean flat {float(mean):.1f} ps")
            if set(flat) != set(model):
                problems.append(f"{label}: ports timed in one view only: {sorted(set(flat) ^ set(model))[:5]}")
            for name in sorted(set(flat) & set(model)):
                kind, flat_a, flat_b, latency = flat[name]
                _, model_a, model_b, _ = model[name]
                values = [number(value) for value in (flat_a, model_a, flat_b, model_b)]
                if kind == "clock":
                    continue
                if (values[0] is None) != (values[1] is None):
                    problems.append(f"{label}: {name} is timed in one view only")
                if (values[2] is None) != (values[3] is None):
                    if name in NO_HOLD_ARC and values[3] is None:
                        print(f"NOTE {label}: {name} has no hold arc in the model, as its constraints remove the check")
                    else:
                        problems.append(f"{label}: {name} is timed in one view only")
                rows.append([mode, corner, name, kind, flat_a, model_a, flat_b, model_b, latency])
            # The functional table keeps its released grouping, in which the DMA and status outputs also count
            # the two ready inputs (301 ports, not 299). The shift table groups by kind as well.
            for title, pattern, group_kind in groups:
                members = [row for row in rows if row[:2] == [mode, corner] and re.search(pattern, row[2])
                           and (mode == "func" or row[3] == group_kind)]
                if not members:
                    problems.append(f"{label}: no port in the group {title}")
                    continue
                kind = members[0][3]
                pairs_a = [(number(row[4]), number(row[5])) for row in members]
                pairs_b = [(number(row[6]), number(row[7])) for row in members]
                latencies = [number(row[8]) for row in members if number(row[8]) is not None]
                summary.append((mode, corner, title, kind, len(members), pairs_a, pairs_b, latencies))

    with open(arguments.out, "w", newline="") as stream:
        stream.write("# generated by scripts/model_compare.py: flat timing against the timing model, ps\n")
        writer = csv.writer(stream)
        header = ["corner", "port", "kind", "flat_setup_or_late", "model_setup_or_late", "flat_hold_or_early",
                  "model_hold_or_early", "flat_register_clock_arrival"]
        writer.writerow(header if only_func else ["mode"] + header)
        writer.writerows(row[1:] if only_func else row for row in rows)

    lines = []
    for mode, corner, title, kind, count, pairs_a, pairs_b, latencies in summary:
        def worst(pairs, pick):
            flat_values = [value for value, _ in pairs if value is not None]
            model_values = [value for _, value in pairs if value is not None]
            both = [(a, b) for a, b in pairs if a is not None and b is not None]
            return (f"{pick(flat_values):.1f}" if flat_values else "none", f"{pick(model_values):.1f}" if model_values else "none",
                    f"{max(abs(b - a) for a, b in both):.1f}" if both else "-")
        first = worst(pairs_a, max)
        second = worst(pairs_b, max if kind == "input" else min)
        mean = f"{sum(latencies) / len(latencies):.1f}" if latencies else "-"
        lines.append((mode, corner, title, kind, count, first, second, mean))
        print(f"model_compare: {corner if only_func else f'{mode} {corner}'} {title}: {kind} {count} ports; "
              f"{'setup' if kind == 'input' else 'late clock-to-output'} flat {first[0]} model {first[1]} (largest difference {first[2]}); "
              f"{'hold' if kind == 'input' else 'early clock-to-output'} flat {second[0]} model {second[1]} (largest difference {second[2]}); "
              f"mean clock arrival at their registers {mean}")
    if arguments.summary:
        with open(arguments.summary, "w") as stream:
            stream.write(".. generated by scripts/model_compare.py from the hand-off views; times in ps. Setup and hold are\n"
                         "   the requirements at an input port, and an output's latest and earliest clock-to-output times\n"
                         "   count from the clock's edge at its port. Most apart is the largest difference of one port.\n\n")
            for mode in arguments.modes:
                # A rubric, not a section title, so that the file can be included under any heading.
                if not only_func:
                    title = "Functional mode" if mode == "func" else "Shift mode (scan_en and scan_mode high)"
                    stream.write(f"{'' if mode == arguments.modes[0] else chr(10)}.. rubric:: {title}\n\n")
                write_tables(stream, [line[1:] for line in lines if line[0] == mode],
                             [clock[1:] for clock in clocks if clock[0] == mode])
            if arguments.bound is not None:
                write_beyond(stream, rows, arguments.bound)
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
