#!/usr/bin/env python3
# ============================================================================
# power_ratios.py
# Gate-level idle and quarter load power against full load
# ============================================================================

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.path.join(REPO, "checks")

PLATFORM = "/opt/orfs/flow/platforms/asap7"
LIB_DIR = PLATFORM + "/lib/NLDM"
TT_LIBS = [
    f"{LIB_DIR}/asap7sc7p5t_{group}_{vt}_TT_nldm_{stamp}.lib{gz}"
    for vt in ("LVT", "RVT", "SLVT")
    for group, stamp, gz in (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                             ("SEQ", "220123", ""), ("SIMPLE", "211120", ".gz"))
]
SRAM_LIBS = [f"{LIB_DIR}/fakeregfile_64x64.lib", f"{LIB_DIR}/fakeram7_64x28.lib"]
SRAM_CELLS = ("fakeregfile_64x64", "fakeram7_64x28")
SRAM_MODELS = ["models/fakeregfile_64x64.v", "models/fakeram7_64x28.v"]
ICG_MODEL = "models/icg_model.v"
MODELLED_ICG = "ICGx1_ASAP7_75t_L"

RUNS = ("workload", "quarter", "idle")
FIGURE_PREFIX = {"workload": "", "quarter": "quarter_", "idle": "idle_"}
LIMITS = {"idle": 0.15, "quarter": 0.50}
PERIOD_PS = 909
WINDOW_CYCLES = 1000
WINDOW_PS = WINDOW_CYCLES * PERIOD_PS

failures = []


def fail(message):
    failures.append(message)
    print(f"POWER FAIL {message}", flush=True)


def stop(message):
    fail(message)
    print(f"POWER CHECK FAILED ({len(failures)} failures)", flush=True)
    sys.exit(1)


def note(message):
    print(f"POWER {message}", flush=True)


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()[:16]


def run_logged(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=REPO, stdout=handle, stderr=subprocess.STDOUT, env=env)
    return result.returncode


def read_text(path):
    if not os.path.exists(path):
        return ""
    with open(path) as handle:
        return handle.read()


def write_text(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# ============================================================================
# Netlists
# ============================================================================

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1",
            "tri", "parameter", "localparam", "always", "initial"}
INSTANCE_HEAD = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)$")
MODULE_HEAD = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
PORT_DECL = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;")
SAIF_ID = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*")


# instance name as OpenDB spells it
def sta_name(name):
    if name.startswith("\\"):
        return re.sub(r"([\[\]/])", r"\\\1", name[1:].rstrip())
    return name.strip()


# one module without attributes
def read_module(path, wanted):
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                head = MODULE_HEAD.match(line)
                if head and head.group(1) == wanted:
                    inside = True
                    lines.append(line)
                continue
            if line.lstrip().startswith("(*"):
                continue
            lines.append(line)
            if line.strip() == "endmodule":
                break
    if not inside or lines[-1].strip() != "endmodule":
        stop(f"module {wanted} not found complete in {path}")
    return lines


# Every leaf instance gets a plain name, because Verilator leaves scopes
# that begin with an underscore out of its activity file, and most
# synthesized instances are named that way.
def rename_instances(lines, keep):
    out = []
    cells = {}
    current = None
    for line in lines:
        if current is None:
            head = INSTANCE_HEAD.match(line)
            if head and head.group(2) not in KEYWORDS:
                cell_type, name = head.group(2), head.group(3)
                if cell_type in keep:
                    alias = sta_name(name)
                    if not re.fullmatch(r"[A-Za-z]\w*", alias):
                        stop(f"{cell_type} instance {name.strip()} needs a plain name")
                else:
                    alias = f"c{len(cells)}"
                current = {"type": cell_type, "name": sta_name(name), "alias": alias, "text": [], "pins": []}
                line = f"{head.group(1)}{cell_type} {alias} ({head.group(4)}\n"
        if current is None:
            out.append(line)
            continue
        current["text"].append(line)
        for pin, first in re.findall(r"\.([A-Za-z_]\w*)\s*\(\s*(\S)", line):
            if first != ")":
                current["pins"].append(pin)
        if line.rstrip().endswith(");"):
            # cells without connections (taps, fillers) have no activity
            if current["pins"] or current["type"] in keep:
                out.extend(current["text"])
            cells[current["alias"]] = (current["name"], current["type"], current["pins"])
            current = None
    if current is not None:
        stop(f"instance {current['name']} not closed")
    return out, cells


# ports in declaration order
def ports_of(lines):
    ports = []
    for line in lines:
        match = PORT_DECL.match(line)
        if match:
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            if match.group(2) and int(match.group(3)) != 0:
                stop(f"port {match.group(4)} does not end at bit 0")
            ports.append((match.group(1), match.group(4), width))
    return ports


def port_bits(ports):
    bits = []
    for _, name, width in ports:
        bits.extend([f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name])
    return bits


def prepare_netlists(args, sim_dir):
    node_lines = read_module(args.node_netlist, "ctn_node")
    tile_lines = read_module(args.tile_netlist, "port_tile")
    node_sim, node_cells = rename_instances(node_lines, {"port_tile"})
    tile_sim, tile_cells = rename_instances(tile_lines, set())

    tiles = sorted(alias for alias, (_, kind, _) in node_cells.items() if kind == "port_tile")
    if len(tiles) != 16:
        stop(f"the node netlist holds {len(tiles)} port_tile instances, 16 expected")

    for path, source, text in ((os.path.join(sim_dir, "ctn_node_gl.v"), args.node_netlist, node_sim),
                               (os.path.join(sim_dir, "port_tile_gl.v"), args.tile_netlist, tile_sim)):
        write_text(path, f"// Generated by checks/power_ratios.py from {source}, instances renamed\n"
                   + "".join(text))

    node_ports = ports_of(node_lines)
    tile_ports = ports_of(tile_lines)
    design = {
        "node": {"cells": node_cells, "ports": port_bits(node_ports)},
        "tile": {"cells": tile_cells, "ports": port_bits(tile_ports), "declared": tile_ports},
        "tiles": tiles,
    }
    used = {kind for _, kind, pins in list(node_cells.values()) + list(tile_cells.values()) if pins}
    note(f"netlists: {len(node_cells)} node instances, {len(tile_cells)} tile instances")
    return design, used


# Functional cell models from the typical Liberty. The clock gate has no
# function there, so the project's own model stands in for it.
def prepare_cell_models(sim_dir, used):
    lib_copies = []
    for lib in TT_LIBS:
        if not os.path.exists(lib):
            stop(f"Liberty file {lib} missing")
        target = os.path.join(sim_dir, "lib", os.path.basename(lib).replace(".gz", ""))
        if not os.path.exists(target):
            os.makedirs(os.path.dirname(target), exist_ok=True)
            subprocess.run(f"zcat -f {lib} > {target}", shell=True, check=True)
        lib_copies.append(target)
    raw = os.path.join(sim_dir, "cells_liberty.v")
    script = "read_liberty -ignore_miss_func " + " ".join(lib_copies) + "; write_verilog -noattr " + raw
    if run_logged(["yosys", "-q", "-p", script], os.path.join(sim_dir, "cells_yosys.log")) != 0:
        stop("yosys could not write the cell models (see cells_yosys.log)")

    # Every storage element starts as if it had captured a zero, like the
    # RTL registers, so that a replayed tile can be compared bit for bit with
    # the RTL tile it stands in for (IQN holds the inverted state). A leading
    # underscore keeps the state variables out of the activity file.
    models = os.path.join(sim_dir, "cells.v")
    text = read_text(raw)
    out = []
    for module in re.findall(r"^module .*?^endmodule\n", text, re.M | re.S):
        registers = re.findall(r"^\s*reg\s+(\S+);", module, re.M)
        if registers:
            value = "1'b1" if "IQN" in registers else "1'b0"
            init = "".join(f"    {name} = {value};\n" for name in registers)
            module = module.replace("endmodule\n", f"  initial begin\n{init}  end\nendmodule\n")
        module = re.sub(r"\b(IQNN|IQN|IQ)\b", r"_\1_", module)
        out.append(module)
    write_text(models, "// Generated by checks/power_ratios.py with yosys read_liberty, typical corner\n"
               + "".join(out))

    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M))
    if MODELLED_ICG in defined:
        stop(f"yosys wrote a model of {MODELLED_ICG}, which the own model also defines")
    defined |= {MODELLED_ICG, "port_tile"} | set(SRAM_CELLS)
    missing = sorted(kind for kind in used if kind not in defined)
    if missing:
        stop("no simulation model for " + ", ".join(missing))
    return models


# tile ports as slices of an input and an output vector
def tile_vectors(design):
    slices = {"input": [], "output": []}
    for direction, name, width in design["tile"]["declared"]:
        if name == "clk_net":
            continue
        if direction not in slices:
            stop(f"tile port {name} is {direction}")
        slices[direction].append((name, width))
    layout = {}
    for direction, ports in slices.items():
        high = sum(width for _, width in ports)
        layout[direction] = []
        for name, width in ports:
            layout[direction].append((name, high - 1, high - width))
            high -= width
    return layout


# The recorder bound into every RTL tile of the node run samples the tile's
# ports 0.3 ns after the falling clk_net edge, which is after the bench
# drives the child inputs (0.1 ns) and before the next rising edge (0.454 ns).
def write_recorder(sim_dir, layout):
    inputs = sum(high - low + 1 for _, high, low in layout["input"])
    outputs = sum(high - low + 1 for _, high, low in layout["output"])
    path = os.path.join(sim_dir, "power_recorder.sv")
    write_text(path, f"""// Generated by checks/power_ratios.py
`timescale 1ns / 1ps

module power_tile_recorder #(parameter int INPUTS = 1, parameter int OUTPUTS = 1) (
  input logic               clk_net,
  input logic [INPUTS-1:0]  tile_in,
  input logic [OUTPUTS-1:0] tile_out
);
  int    count = 0;
  int    file = 0;
  string directory;
  initial begin
    if ($value$plusargs("ports=%s", directory)) file = $fopen($sformatf("%s/%m.ports", directory), "w");
  end
  always @(posedge clk_net) count <= count + 1;
  always @(negedge clk_net) begin
    #0.3;
    if (file != 0) $fwrite(file, "%0d %h %h\\n", count, tile_in, tile_out);
  end
  final if (file != 0) $fclose(file);
endmodule

bind port_tile power_tile_recorder #(.INPUTS({inputs}), .OUTPUTS({outputs})) power_recorder (
  .clk_net  (clk_net),
  .tile_in  ({{{", ".join(name for name, _, _ in layout["input"])}}}),
  .tile_out ({{{", ".join(name for name, _, _ in layout["output"])}}})
);
""")
    return path


# replay bench of one gate-level tile
def write_replay(sim_dir, layout):
    inputs = sum(high - low + 1 for _, high, low in layout["input"])
    outputs = sum(high - low + 1 for _, high, low in layout["output"])
    connections = [f"    .clk_net ({'clk_net'})"]
    for direction, vector in (("input", "tile_in"), ("output", "tile_out")):
        for name, high, low in layout[direction]:
            connections.append(f"    .{name} ({vector}[{high}:{low}])")
    # scan_out comes from the stitched chains in the netlist and is tied low
    # in the RTL, so it is left out of the comparison.
    mask = (1 << outputs) - 1
    for name, high, low in layout["output"]:
        if name == "scan_out":
            mask &= ~(((1 << (high - low + 1)) - 1) << low)
    path = os.path.join(sim_dir, "power_replay.sv")
    write_text(path, f"""// Generated by checks/power_ratios.py
`timescale 1ns / 1ps

module power_tile_replay;
  logic                 clk_net = 1'b0;
  int                   cycle /*verilator public_flat_rd*/ = 0;
  int                   window_start /*verilator public_flat_rd*/ = -1;
  int                   window_end /*verilator public_flat_rd*/ = -1;
  logic [{inputs - 1}:0]  tile_in = '0;
  logic [{inputs - 1}:0]  next_in;
  logic [{outputs - 1}:0] expected;
  logic [{outputs - 1}:0] compared = {outputs}'h{mask:x};
  wire  [{outputs - 1}:0] tile_out;
  int                   file;
  int                   record;
  int                   records = 0;
  int                   mismatches = 0;
  string                path;

  port_tile dut (
{(","+chr(10)).join(connections)}
  );

  always @(posedge clk_net) cycle <= cycle + 1;

  task automatic clock_edge();
    #0.1 clk_net = 1'b1;
    #0.455 clk_net = 1'b0;
    #0.254;
  endtask

  initial begin
    if (!$value$plusargs("ports=%s", path)) begin
      $display("REPLAY ERROR no +ports=FILE");
      $finish;
    end
    void'($value$plusargs("window_start=%d", window_start));
    void'($value$plusargs("window_end=%d", window_end));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("REPLAY ERROR cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %h %h", record, next_in, expected) == 3) begin
      while (cycle < record) begin
        #0.1;
        clock_edge();
      end
      if (cycle != record) begin
        $display("REPLAY ERROR record %0d out of order at cycle %0d", record, cycle);
        $finish;
      end
      tile_in = next_in;
      #0.1;
      if (((tile_out ^ expected) & compared) != '0) begin
        mismatches++;
        if (mismatches <= 3) $display("REPLAY MISMATCH cycle %0d difference %h", cycle,
                                      (tile_out ^ expected) & compared);
      end
      records++;
      clock_edge();
    end
    $display("REPLAY DONE records %0d mismatches %0d last %0d", records, mismatches, record);
    $finish;
  end
endmodule
""")
    return path


def tile_rtl():
    files = ["rtl/ctn_clock_gate.v", "rtl/ctn_sync.v"] + sorted(glob.glob("rtl/tile_*.v")) + ["rtl/port_tile.v"]
    for path in files:
        if not os.path.isfile(path):
            stop(f"{path} not found")
    return files


# ============================================================================
# Simulation
# ============================================================================

# Verilator build, reused while its inputs are unchanged
def build(name, sim_dir, top, bench, sources, threads):
    harness = os.path.join(CHECKS, "power_ratios.cpp")
    stamp = digest(sources + [harness], extra=" ".join([top, bench]))
    obj = os.path.join(sim_dir, f"obj_{name}")
    binary = os.path.join(obj, "Vpower")
    stamp_file = os.path.join(sim_dir, f"{name}.stamp")
    if os.path.exists(binary) and read_text(stamp_file).strip() == stamp:
        return {"name": name, "binary": binary, "stamp": stamp, "seconds": None}
    if os.path.exists(stamp_file):
        os.remove(stamp_file)
    started = time.time()
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(threads), "--timing", "--trace-saif",
               "--timescale", "1ns/1ps", "--prefix", "Vpower", "-CFLAGS", f"-DPOWER_BENCH={bench}",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top, "-Mdir", obj, "-o", "Vpower"]
    if run_logged(command + sources + [harness], os.path.join(sim_dir, f"{name}_verilator.log")) != 0 \
            or not os.path.exists(binary):
        return {"name": name, "binary": None, "stamp": stamp, "seconds": time.time() - started}
    write_text(stamp_file, stamp + "\n")
    return {"name": name, "binary": binary, "stamp": stamp, "seconds": time.time() - started}


def window_of(text):
    match = re.search(r"^POWER WINDOW cycles (\d+) (\d+) time_ps (\d+) (\d+)$", text, re.M)
    return tuple(int(value) for value in match.groups()) if match else None


def check_window(window, what):
    problems = []
    if window is None:
        problems.append(f"{what}: no activity window recorded")
    else:
        first, last, open_ps, close_ps = window
        if last - first != WINDOW_CYCLES or close_ps - open_ps != WINDOW_PS:
            problems.append(f"{what}: window of {last - first} cycles and {close_ps - open_ps} ps")
    return problems


# bench run of the gate-level node with RTL tiles
def simulate_node(binary, stamp, run_dir, run):
    os.makedirs(run_dir, exist_ok=True)
    saif = os.path.join(run_dir, "node_simulated.saif")
    log = os.path.join(run_dir, "node_sim.log")
    stamp_file = os.path.join(run_dir, "node_sim.stamp")
    reused = read_text(stamp_file).strip() == stamp and os.path.exists(saif)
    started = time.time()
    if not reused:
        if os.path.exists(stamp_file):
            os.remove(stamp_file)
        for old in glob.glob(os.path.join(run_dir, "*.ports")):
            os.remove(old)
        run_logged([binary, f"+test={run}", "+period_ns=0.909", f"+saif={saif}", f"+ports={run_dir}"], log)
    text = read_text(log)
    problems = []
    verdict = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    if verdict != ["PASS"]:
        problems.append(f"bench run {run} with the gate-level node gave {verdict[-1] if verdict else 'no verdict'}")
    problems.extend(f"run {run}: {line}" for line in re.findall(r"^POWER ERROR .*$", text, re.M))
    window = window_of(text)
    problems.extend(check_window(window, f"run {run}"))
    start_ns = re.search(rf"^FIGURE {FIGURE_PREFIX[run]}activity_start_ns ([\d.]+)$", text, re.M)
    if window and start_ns and abs(window[2] - float(start_ns.group(1)) * 1000.0) > PERIOD_PS:
        problems.append(f"run {run}: window opened at {window[2]} ps, the bench's at {start_ns.group(1)} ns")
    if window and not start_ns:
        problems.append(f"run {run}: the bench gave no activity window figure")
    if not os.path.exists(saif) or not os.path.exists(saif + ".initial"):
        problems.append(f"run {run}: no activity file written")
    if not problems and not reused:
        write_text(stamp_file, stamp + "\n")
    return {"run": run, "reused": reused, "seconds": time.time() - started, "window": window,
            "problems": problems}


# gate-level tile driven by what its RTL twin saw in the node run
def replay_tile(binary, stamp, run_dir, tile, window, layout):
    ports = os.path.join(run_dir, f"ctn_node_tb.dut.{tile}.power_recorder.ports")
    saif = os.path.join(run_dir, f"{tile}_simulated.saif")
    log = os.path.join(run_dir, f"{tile}_replay.log")
    stamp_file = os.path.join(run_dir, f"{tile}_replay.stamp")
    key = f"{stamp} {window[0]} {window[1]}"
    problems = []
    if not os.path.exists(ports):
        return {"tile": tile, "reused": False, "problems": [f"{tile}: no recorded ports in {run_dir}"]}
    reused = read_text(stamp_file).strip() == key and os.path.exists(saif)
    if not reused:
        if os.path.exists(stamp_file):
            os.remove(stamp_file)
        run_logged([binary, f"+ports={ports}", f"+saif={saif}", f"+window_start={window[0]}",
                    f"+window_end={window[1]}"], log)
    text = read_text(log)
    done = re.search(r"^REPLAY DONE records (\d+) mismatches (\d+) last (\d+)$", text, re.M)
    problems.extend(re.findall(r"^(?:REPLAY|POWER) ERROR .*$", text, re.M))
    if not done:
        problems.append(f"{tile}: replay gave no result (see {log})")
    elif int(done.group(2)) != 0:
        first = re.search(r"^REPLAY MISMATCH cycle (\d+) difference ([0-9a-fA-F]+)$", text, re.M)
        where = ""
        if first:
            difference = int(first.group(2), 16)
            bit = difference.bit_length() - 1
            names = [name for name, high, low in layout["output"] if low <= bit <= high]
            where = f", first in cycle {first.group(1)} on {names[0] if names else 'bit %d' % bit}"
        problems.append(f"{tile}: the gate-level tile differs from the RTL tile in {done.group(2)} of "
                        f"{done.group(1)} cycles{where}")
    if not os.path.exists(saif) or not os.path.exists(saif + ".initial"):
        problems.append(f"{tile}: no activity file written")
    replay_window = window_of(text)
    if replay_window is None or replay_window[:2] != window[:2]:
        problems.append(f"{tile}: replay window {replay_window} differs from the node run's {window}")
    if not problems and not reused:
        write_text(stamp_file, key + "\n")
    return {"tile": tile, "reused": reused, "problems": [f"{os.path.basename(run_dir)}, {problem}"
                                                         for problem in problems]}


# ============================================================================
# Activity files for the power analysis
# ============================================================================

SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


# entries below prefix in a simulator's activity file
def saif_entries(path, prefix, cells, port_set, counts):
    scope = []
    blocks = []
    depth = len(prefix)
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                scope.append(text.split()[1])
                blocks.append("instance")
            elif text == "(NET":
                blocks.append("net")
            elif text == ")":
                if blocks and blocks.pop() == "instance":
                    scope.pop()
            elif blocks and blocks[-1] == "net":
                if scope[:depth] != prefix:
                    continue
                match = SAIF_NET.match(text)
                if not match:
                    counts["unread"] += 1
                    continue
                name = match.group(1).replace("\\", "")
                if len(scope) == depth:
                    if name in port_set:
                        yield None, name, match
                elif len(scope) == depth + 1 and scope[depth] in cells:
                    yield scope[depth], name, match
    if blocks:
        counts["unread"] += 1


# Verilator counts T0 from time zero, so T0 is rebuilt from the window. It
# also counts a bit that is high when the file opens as one toggle, and the
# file written at that instant gives those bits back.
def read_simulated(raw, prefix, cells, ports):
    found = {"ports": {}, "cells": {}}
    port_set = set(ports)
    counts = {"unread": 0, "bad_initial": 0}
    high_at_open = set()
    for instance, name, match in saif_entries(raw + ".initial", prefix, cells, port_set, counts):
        toggles = int(match.group(7))
        if toggles not in (0, 1) or int(match.group(3)) != 0:
            counts["bad_initial"] += 1
        if toggles == 1:
            high_at_open.add((instance, name))
    for instance, name, match in saif_entries(raw, prefix, cells, port_set, counts):
        toggles = int(match.group(7)) - (1 if (instance, name) in high_at_open else 0)
        record = (int(match.group(3)), int(match.group(4)) + int(match.group(5)), toggles)
        if instance is None:
            found["ports"][name] = record
        else:
            found["cells"].setdefault(instance, {})[name] = record
    return found, counts["unread"] + counts["bad_initial"]


def saif_net(name, record, indent):
    high, unknown, toggles = record
    escaped = re.sub(r"([\[\]])", r"\\\1", name)
    low = WINDOW_PS - high - unknown
    return f"{indent}({escaped} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n"


# activity file of one level with the database's instance names
def write_level(path, top, cells, found):
    counts = {"pins": 0, "annotated": 0, "macro_pins": 0, "written": 0, "bad_values": 0, "unnamed": []}
    with open(path, "w") as handle:
        handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "{top}")\n'
                     f'(PROGRAM_NAME "checks/power_ratios.py")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n'
                     f'(DURATION {WINDOW_PS})\n(INSTANCE {top}\n  (NET\n')
        for name, record in sorted(found["ports"].items()):
            handle.write(saif_net(name, record, "    "))
            counts["written"] += 1
        handle.write("  )\n")
        for alias, (name, kind, pins) in cells.items():
            values = found["cells"].get(alias, {})
            if kind == "port_tile":
                continue
            if kind in SRAM_CELLS:
                chosen = {pin: record for pin, record in values.items() if re.sub(r"\[\d+\]$", "", pin) in pins}
                counts["macro_pins"] += len(chosen)
            else:
                chosen = {pin: values[pin] for pin in pins if pin in values}
                counts["pins"] += len(pins)
                counts["annotated"] += len(chosen)
            if not chosen:
                continue
            if not SAIF_ID.fullmatch(name):
                counts["unnamed"].append(name)
                continue
            handle.write(f"  (INSTANCE {name}\n    (NET\n")
            for pin, record in sorted(chosen.items()):
                if record[0] + record[1] > WINDOW_PS or record[2] > 4 * WINDOW_CYCLES:
                    counts["bad_values"] += 1
                handle.write(saif_net(pin, record, "      "))
                counts["written"] += 1
            handle.write("    )\n  )\n")
        handle.write(")\n)\n")
    return counts


def split_node(design, run_dir):
    found, unread = read_simulated(os.path.join(run_dir, "node_simulated.saif"), ["ctn_node_tb", "dut"],
                                   design["node"]["cells"], design["node"]["ports"])
    counts = write_level(os.path.join(run_dir, "ctn_node.saif"), "ctn_node", design["node"]["cells"], found)
    counts["unread"] = unread
    return counts


def split_tile(design, run_dir, tile):
    found, unread = read_simulated(os.path.join(run_dir, f"{tile}_simulated.saif"), ["power_tile_replay", "dut"],
                                   design["tile"]["cells"], design["tile"]["ports"])
    counts = write_level(os.path.join(run_dir, f"{tile}.saif"), "port_tile", design["tile"]["cells"], found)
    counts["unread"] = unread
    return counts


# ============================================================================
# Power analysis
# ============================================================================

def power_job(level, database, libs, jobs, out, log):
    env = dict(os.environ)
    env.update({
        "POWER_LEVEL": level,
        "POWER_DB": database,
        "POWER_LIBS": " ".join(libs),
        "POWER_RC": PLATFORM + "/setRC.tcl",
        "POWER_PERIOD_PS": str(PERIOD_PS),
        "POWER_JOBS": " ".join(f"{label} {path}" for label, path in jobs),
        "POWER_OUT": out,
    })
    if os.path.exists(out):
        os.remove(out)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               os.path.join(CHECKS, "power_ratios.tcl")]
    code = run_logged(command, log, env=env)
    results = {}
    for line in read_text(out).splitlines():
        fields = line.split()
        if fields and fields[0] == "RESULT":
            results[fields[1]] = {key: float(value) for key, value in zip(fields[2::2], fields[3::2])}
    return code, results


# activity given to each run by a case file
def read_case(path):
    mapping = {run: run for run in RUNS}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2 or fields[0] not in RUNS or fields[1] not in RUNS:
            stop(f"{path} line {number} is not a run and an activity: {line.strip()}")
        mapping[fields[0]] = fields[1]
    return mapping


# ============================================================================
# Main
# ============================================================================

def main():
    tile_results = "build/port_tile/results/asap7/port_tile/base"
    node_results = "build/ctn_node/results/asap7/ctn_node/base"
    parser = argparse.ArgumentParser(description="Gate-level power ratios of the idle and quarter load runs")
    parser.add_argument("--tile-netlist", default=f"{tile_results}/6_final.v")
    parser.add_argument("--tile-db", default=f"{tile_results}/6_final.odb")
    parser.add_argument("--tile-lib", default=f"{tile_results}/port_tile_typical.lib")
    parser.add_argument("--node-netlist", default=f"{node_results}/6_final.v")
    parser.add_argument("--node-db", default=f"{node_results}/6_final.odb")
    parser.add_argument("--work", default="build/power/check")
    parser.add_argument("--case", default="", help="file that gives each run the activity of another")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--min-share", type=float, default=0.99,
                        help="least share of standard-cell pins that must get simulated activity")
    args = parser.parse_args()
    os.chdir(REPO)
    started = time.time()

    # ------------------------------------------------------------------------
    # Inputs and tools
    # ------------------------------------------------------------------------

    for tool in ("verilator", "yosys", "openroad"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            stop(f"{tool} not found")
    for path in (args.tile_netlist, args.tile_db, args.tile_lib, args.node_netlist, args.node_db,
                 "tb/ctn_node_tb.sv", ICG_MODEL, *SRAM_MODELS):
        if not os.path.isfile(path):
            stop(f"{path} not found")
    mapping = read_case(args.case) if args.case else {run: run for run in RUNS}
    if args.case:
        note(f"case {args.case}: " + ", ".join(f"{run} is given the {mapping[run]} activity" for run in RUNS))
    note(f"tile netlist {args.tile_netlist}, database {args.tile_db}")
    note(f"node netlist {args.node_netlist}, database {args.node_db}")

    sim_dir = os.path.join(args.work, "sim")
    os.makedirs(sim_dir, exist_ok=True)

    # ------------------------------------------------------------------------
    # Simulators
    # ------------------------------------------------------------------------

    design, used = prepare_netlists(args, sim_dir)
    models = prepare_cell_models(sim_dir, used)
    layout = tile_vectors(design)
    recorder = write_recorder(sim_dir, layout)
    replay = write_replay(sim_dir, layout)

    node_sources = [os.path.join(CHECKS, "power_ratios.vlt"), "tb/ctn_node_tb.sv",
                    os.path.join(sim_dir, "ctn_node_gl.v"), models, ICG_MODEL, *SRAM_MODELS] + tile_rtl() + [recorder]
    tile_sources = [replay, os.path.join(sim_dir, "port_tile_gl.v"), models, ICG_MODEL]
    split = max(1, args.threads // 2)
    with ThreadPoolExecutor(max_workers=2) as pool:
        builds = list(pool.map(lambda job: build(*job), [
            ("node", sim_dir, "ctn_node_tb", "ctn_node_tb", node_sources, split),
            ("tile", sim_dir, "power_tile_replay", "power_tile_replay", tile_sources, split)]))
    for result in builds:
        if result["binary"] is None:
            stop(f"the {result['name']} simulator did not build (see {sim_dir}/{result['name']}_verilator.log)")
        note(f"{result['name']} simulator {result['stamp']} "
             + ("reused" if result["seconds"] is None else f"built in {result['seconds']:.0f} s"))
    node_build, tile_build = builds

    # ------------------------------------------------------------------------
    # Bench runs with the gate-level node, then the gate-level tiles
    # ------------------------------------------------------------------------

    run_dirs = {run: os.path.join(args.work, run) for run in RUNS}
    with ThreadPoolExecutor(max_workers=min(args.threads, len(RUNS))) as pool:
        sims = list(pool.map(lambda run: simulate_node(node_build["binary"], node_build["stamp"], run_dirs[run],
                                                        run), RUNS))
    windows = {}
    for sim in sims:
        for problem in sim["problems"]:
            fail(problem)
        if sim["window"]:
            windows[sim["run"]] = sim["window"]
            first, last, open_ps, close_ps = sim["window"]
            note(f"run {sim['run']}: " + ("reused" if sim["reused"] else f"simulated in {sim['seconds']:.0f} s")
                 + f", activity over cycles {first} to {last} ({open_ps / 1000:.3f} to {close_ps / 1000:.3f} ns)")
    if failures:
        stop("no power without a passing bench run of every load")

    replay_started = time.time()
    jobs = [(run, tile) for run in RUNS for tile in design["tiles"]]
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        replays = list(pool.map(lambda job: replay_tile(tile_build["binary"], tile_build["stamp"], run_dirs[job[0]],
                                                        job[1], windows[job[0]], layout), jobs))
    for result in replays:
        for problem in result["problems"]:
            fail(problem)
    reused = sum(1 for result in replays if result["reused"])
    note(f"{len(replays)} tile replays matched their RTL tiles cycle for cycle, {reused} reused, "
         f"{time.time() - replay_started:.0f} s")
    if failures:
        stop("no power without gate-level tiles that match the node run")

    # ------------------------------------------------------------------------
    # Activity per level
    # ------------------------------------------------------------------------

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        node_counts = dict(zip(RUNS, pool.map(lambda run: split_node(design, run_dirs[run]), RUNS)))
        tile_counts = dict(zip(jobs, pool.map(lambda job: split_tile(design, run_dirs[job[0]], job[1]), jobs)))
    counts = {(run, "node"): node_counts[run] for run in RUNS}
    counts.update(tile_counts)
    for (run, level), count in counts.items():
        share = count["annotated"] / count["pins"] if count["pins"] else 0.0
        if share < args.min_share:
            fail(f"run {run}, {level}: {count['annotated']} of {count['pins']} standard-cell pins "
                 f"({100 * share:.2f}%) got simulated activity, below {100 * args.min_share:.1f}%")
        if count["unread"]:
            fail(f"run {run}, {level}: {count['unread']} lines of the simulated activity could not be read")
        if count["unnamed"]:
            fail(f"run {run}, {level}: {len(count['unnamed'])} instance names cannot be written, "
                 f"first {count['unnamed'][0]}")
        if count["bad_values"]:
            fail(f"run {run}, {level}: {count['bad_values']} pins with activity outside the window")
    for run in RUNS:
        tile_pins = sum(counts[(run, tile)]["pins"] for tile in design["tiles"])
        tile_annotated = sum(counts[(run, tile)]["annotated"] for tile in design["tiles"])
        node = counts[(run, "node")]
        note(f"run {run}: simulated activity on {node['annotated']} of {node['pins']} node pins, "
             f"{tile_annotated} of {tile_pins} tile pins, {node['macro_pins']} SRAM pins")
    if failures:
        stop("activity incomplete")

    # ------------------------------------------------------------------------
    # Power at the typical corner
    # ------------------------------------------------------------------------

    power_dir = os.path.join(args.work, "power")
    os.makedirs(power_dir, exist_ok=True)
    node_libs = TT_LIBS + SRAM_LIBS + [args.tile_lib]
    analyses = [("ctn_node", args.node_db, node_libs,
                 [(run, os.path.join(run_dirs[mapping[run]], "ctn_node.saif")) for run in RUNS], "node")]
    tile_files = [(f"{run}.{tile}", os.path.join(run_dirs[mapping[run]], f"{tile}.saif"))
                  for run in RUNS for tile in design["tiles"]]

    # An analysis takes about half a minute per activity file once its
    # database is loaded. The last share of the tile files is the smallest,
    # because it starts when the node's analysis ends.
    weights = [3] * (args.threads - 1) + [2] if args.threads > 1 else [1]
    first = 0
    for index, weight in enumerate(weights):
        last = len(tile_files) if index == len(weights) - 1 else \
            first + round(len(tile_files) * weight / sum(weights))
        if last > first:
            analyses.append(("port_tile", args.tile_db, TT_LIBS, tile_files[first:last], f"tiles_{index}"))
        first = last

    def analyse(job):
        level, database, libs, files, name = job
        return name, files, power_job(level, database, libs, files, os.path.join(power_dir, f"{name}.results"),
                                      os.path.join(power_dir, f"{name}.log"))

    power_started = time.time()
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        reports = list(pool.map(analyse, analyses))
    results = {}
    for name, files, (code, found) in reports:
        if code != 0:
            fail(f"power analysis {name} ended with status {code} (see {power_dir}/{name}.log)")
        for label, _ in files:
            if label not in found:
                fail(f"power analysis {name} gave no result for {label}")
        results.update(found)
    note(f"power analysis in {time.time() - power_started:.0f} s")
    for name in ("node", "tiles_0"):
        for line in read_text(os.path.join(power_dir, f"{name}.log")).splitlines():
            if re.match(r"^POWER (clocks|parasitics) ", line):
                note(f"{name.split('_')[0]}: {line[6:]}")
    if failures:
        stop("power analysis incomplete")

    # Every entry written must have reached a pin of the database, and every
    # file of a level must hold the same pins, so that each file replaces
    # all of the previous one's activity.
    for run in RUNS:
        source = mapping[run]
        for level, label in [("node", run)] + [(tile, f"{run}.{tile}") for tile in design["tiles"]]:
            written = counts[(source, level)]["written"]
            annotated = int(results[label]["annotated"])
            if annotated != written:
                fail(f"run {run}, {level}: {annotated} pins annotated in the database, {written} written")
    if len({counts[key]["written"] for key in counts if key[1] != "node"}) != 1 \
            or len({counts[(run, "node")]["written"] for run in RUNS}) != 1:
        fail("the activity files of one level do not all hold the same pins")
    if failures:
        stop("activity not matched to the databases")

    # ------------------------------------------------------------------------
    # Figures
    # ------------------------------------------------------------------------

    totals = {}
    print()
    print(f"Typical corner (0.70 V, 25 C), activity of cycles {windows['workload'][0]} to {windows['workload'][1]} "
          f"(workload, quarter) and {windows['idle'][0]} to {windows['idle'][1]} (idle)")
    print(f"{'Run':10} {'Activity':10} {'Node own':>10} {'16 tiles':>10} {'Std cells':>10} {'SRAMs':>10}   (mW)")
    for run in RUNS:
        node_std = results[run]["std"]
        tile_std = sum(results[f"{run}.{tile}"]["std"] for tile in design["tiles"])
        totals[run] = node_std + tile_std
        print(f"{run:10} {mapping[run]:10} {1e3 * node_std:10.3f} {1e3 * tile_std:10.3f} "
              f"{1e3 * totals[run]:10.3f} {1e3 * results[run]['sram']:10.3f}")
    print()
    for run in ("idle", "quarter"):
        ratio = totals[run] / totals["workload"] if totals["workload"] > 0 else float("inf")
        verdict = "met" if ratio <= LIMITS[run] else "over its limit"
        print(f"POWER RATIO {run} to workload {ratio:.3f}, limit {LIMITS[run]:.2f}: {verdict}")
        if ratio > LIMITS[run]:
            fail(f"{run} to workload ratio {ratio:.3f} over its limit {LIMITS[run]:.2f}")
    print()
    note(f"check took {time.time() - started:.0f} s")
    if failures:
        print(f"POWER CHECK FAILED ({len(failures)} failures)")
        return 1
    print("POWER CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
