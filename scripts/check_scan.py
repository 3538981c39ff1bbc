#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist and compare it at scan_out."""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
ENGINE_RESULTS = ROOT / "build/eq_engine/results/asap7/eq_engine/base"
TOP_RESULTS = ROOT / "build/leshan_eq/results/asap7/leshan_eq/base"


class Failure(Exception):
    pass


def newest(results, stages):
    for stage in stages:
        path = results / stage
        if path.is_file():
            return path
    raise Failure(f"none of {', '.join(stages)} in {results}")


# netlist without physical cells, written from the database
WRITE = """
read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        set signal 0
        foreach mterm [$master getMTerms] {{
            if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ set signal 1 }}
        }}
        if {{!$signal}} {{ lappend physical [$master getName] }}
    }}
}}
write_verilog -remove_cells $physical {verilog}
"""


def from_database(odb, work, stem):
    verilog = work / f"{stem}.v"
    script = work / f"{stem}_write.tcl"
    script.write_text(WRITE.format(odb=odb, verilog=verilog))
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                         capture_output=True, text=True, timeout=1200)
    if run.returncode or not verilog.is_file():
        raise Failure(f"openroad could not write {verilog} from {odb}: {run.stdout[-500:]}{run.stderr[-500:]}")
    return verilog


SPARE_PREFIX = "spare_"


def trace(module, modules, cells, inner_chains):
    """[(chain, [stage names], inversions)] from each scan_in bit to its scan_out bit."""
    loads = netlist.connections(module, modules)
    port_of = {}
    for left, right in module.aliases:
        port_of.setdefault(right, []).append(left)
    outputs = {bit for port, (direction, _, _) in module.ports.items() if direction == "output" for bit in module.bits(port)}
    kinds = {name: netlist.kind_of(cell) for name, cell in cells.items()}

    def output_pin(master):
        return next(pin for pin, attributes in cells[master]["pins"].items() if attributes.get("direction") == "output")

    def ends(net, inverted, depth=0):
        """Chain elements that the net reaches through buffers and inverters."""
        found = []
        if depth > 64:
            raise Failure(f"buffer path from {net} deeper than 64")
        for port in [net] + port_of.get(net, []):
            if port in outputs and port.startswith("scan_out["):
                found.append(("out", port, inverted))
        for instance, pin in loads.get(net, []):
            master = module.instances[instance][0]
            if master in modules:
                if pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), inverted))
                continue
            kind = kinds.get(master)
            if kind == "scan" and pin == "SI":
                found.append(("flop", instance, inverted))
            elif kind in ("buffer", "inverter") and pin != output_pin(master):
                out = module.instances[instance][1].get(output_pin(master))
                if out:
                    found += ends(out[0], inverted ^ (kind == "inverter"), depth + 1)
        return found

    chains = []
    on_chain = set()
    for bit in module.bits("scan_in"):
        index = int(bit[bit.index("[") + 1:-1])
        stages = []
        inverted = 0
        net = bit
        while True:
            reached = ends(net, inverted)
            if len(reached) != 1:
                where = stages[-1] if stages else bit
                what = "nothing" if not reached else ", ".join(str(item[1]) for item in reached)
                raise Failure(f"{module.name} chain {index}: after {where} the scan path reaches {what}")
            kind, item, inverted = reached[0]
            if kind == "out":
                if item != f"scan_out[{index}]":
                    raise Failure(f"{module.name} chain {index} ends at {item}")
                break
            if kind == "flop":
                if item in on_chain:
                    raise Failure(f"{module.name} chain {index} meets {item} a second time")
                on_chain.add(item)
                stages.append(item)
                inverted ^= 1
                master, pins = module.instances[item]
                net = pins[output_pin(master)][0]
            else:
                instance, pin = item
                inner = int(pin[pin.index("[") + 1:-1])
                master = module.instances[instance][0]
                _, inner_stages, inner_inverted = inner_chains[master][inner]
                stages += [f"{instance}/{stage}" for stage in inner_stages]
                inverted ^= inner_inverted
                out_pins = module.instances[instance][1]["scan_out"]
                net = out_pins[modules[master].bits("scan_out").index(f"scan_out[{inner}]")]
        chains.append((index, stages, inverted))

    # spare flops stay off the chains with every input on a tie cell; any other flop off a chain is a fault
    spares = [name for name, (master, _) in module.instances.items()
              if kinds.get(master) == "scan" and name.startswith(SPARE_PREFIX) and name not in on_chain]
    for name in spares:
        master, pins = module.instances[name]
        for pin, attributes in cells[master]["pins"].items():
            if attributes.get("direction") != "input":
                continue
            nets = pins.get(pin, [])
            if len(nets) != 1 or not any(module.instances[other][0].startswith(("TIELO", "TIEHI"))
                                         for other, _ in loads.get(nets[0], []) if other in module.instances):
                raise Failure(f"{module.name}: spare flop {name} has {pin} on {nets or 'no net'}, not on a tie cell")
    if spares:
        print(f"check-scan: {module.name}: {len(spares)} spare flops off the chains, every input tied")
    stray = [name for name, (master, _) in module.instances.items()
             if kinds.get(master) == "scan" and name not in on_chain and not name.startswith(SPARE_PREFIX)]
    if stray:
        raise Failure(f"{module.name}: {len(stray)} scan flops on no chain, such as {', '.join(stray[:3])}")
    return chains


BENCH = """`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
{declarations}
  int length [CHAINS];
  bit inverts [CHAINS];
  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int test_mode_lost = 0;
  bit shifting = 0;
  int seed;

  {dut} dut (
{connections}
  );

  task automatic clock_cycle(input bit ring);
    #5 clk = 1'b1;
    if (ring) ring_clk = 1'b1;
    #5 clk = 1'b0;
    if (ring) ring_clk = 1'b0;
  endtask
{setup_tasks}
  initial begin
{lengths}
    seed = {seed};
    void'($urandom(seed));
{setup}
    shifting = 1;
    scan_en = 1'b1;
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== (sent[c][t - length[c]] ^ inverts[c])) begin
            if (mismatches[c] < 3) begin
              $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], sent[c][t - length[c]] ^ inverts[c]);
            end
            mismatches[c]++;
          end
        end
        sent[c][t] = $urandom % 2;
        scan_in[c] = sent[c][t];
      end
{hold_check}
      #1;
      clock_cycle(1);
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d: %0d stages, %0s, %0d bits compared, %0d mismatches", c, length[c],
               inverts[c] ? "inverting" : "not inverting", compared[c], mismatches[c]);
    end
    $display("SCAN test_mode lost in %0d samples", test_mode_lost);
    $finish;
  end

endmodule
"""

# the top: reset both domains, set TEST_CONTROL over the ring, then shift
TOP_SETUP_TASKS = """
  task automatic ring_byte(input logic [7:0] value);
    ring_in_valid = 1'b1;
    ring_in_data = value;
    clock_cycle(1);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    clock_cycle(1);
  endtask
"""

TOP_SETUP = """
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) clock_cycle(1);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) clock_cycle(1);
    ring_byte(8'h40);
    ring_byte(8'h80);
    ring_byte(8'h01);
    repeat (3) ring_byte(8'h00);
    repeat (40) clock_cycle(1);
"""


def bench(module, chains, hold, setup, seed):
    cycles = 2 * max(len(stages) for _, stages, _ in chains) + 64
    declarations = []
    connections = []
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if port in ("clk", "ring_clk", "scan_en", "scan_in", "scan_out"):
            pass
        elif direction == "input":
            value = hold.get(port, "'0")
            declarations.append(f"  logic {width}{port} = {value};")
        else:
            declarations.append(f"  wire {width}{port};")
        connections.append(f"    .{port}({port})")
    lengths = []
    for index, stages, inverted in chains:
        lengths.append(f"    length[{index}] = {len(stages)};")
        lengths.append(f"    inverts[{index}] = {inverted};")
    checks = "\n".join(f"      if ({signal} !== 1'b1) test_mode_lost++;" for signal in setup["watch"])
    return BENCH.format(chains=len(chains), cycles=cycles, declarations="\n".join(declarations), dut=module.name,
                        connections=",\n".join(connections), lengths="\n".join(lengths), seed=seed,
                        setup_tasks=setup["tasks"], setup=setup["steps"], hold_check=checks)


def simulate(work, files, tb, simulator):
    if simulator == "icarus":
        program = [str(work / "scan.vvp")]
        build = ["iverilog", "-g2012", "-gno-assertions", "-o", program[0], "-s", "scan_tb"]
    else:
        program = [str(work / "obj" / "scan_sim")]
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                 "--top-module", "scan_tb", "--Mdir", str(work / "obj"), "-o", "scan_sim"]
    made = subprocess.run([*build, *map(str, files), str(tb)], capture_output=True, text=True, timeout=3600)
    (work / "build.log").write_text(made.stdout + made.stderr)
    if made.returncode:
        raise Failure(f"{simulator} did not build the bench; see {work / 'build.log'}")
    if simulator == "icarus":
        program = ["vvp", "-n", *program]
    run = subprocess.run(program, capture_output=True, text=True, timeout=7200)
    (work / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode:
        raise Failure(f"the simulation ended with status {run.returncode}; see {work / 'run.log'}")
    return run.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["engine", "top"])
    parser.add_argument("--engine-netlist", help="the engine's netlist (default: from its final or placed database)")
    parser.add_argument("--top-netlist", help="the top's netlist (default: from its final or placed database)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    options = parser.parse_args()

    work = ROOT / "build/checks/scan" / options.level
    work.mkdir(parents=True, exist_ok=True)
    try:
        engine_file = Path(options.engine_netlist) if options.engine_netlist else \
            from_database(newest(ENGINE_RESULTS, ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]), work, "eq_engine")
        print(f"check-scan: engine netlist {engine_file}")
        modules = netlist.read_verilog(engine_file)
        if "eq_engine" not in modules:
            raise Failure(f"no eq_engine module in {engine_file}")
        files = [engine_file]
        if options.level == "top":
            top_file = Path(options.top_netlist) if options.top_netlist else \
                from_database(newest(TOP_RESULTS, ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]), work, "leshan_eq")
            print(f"check-scan: top netlist {top_file}")
            top_modules = netlist.read_verilog(top_file)
            if "leshan_eq" not in top_modules:
                raise Failure(f"no leshan_eq module in {top_file}")
            modules |= {name: module for name, module in top_modules.items() if name != "eq_engine"}
            files.append(top_file)

        masters = {master for module in modules.values() for master, _ in module.instances.values()} - set(modules)
        macros = {"fakeram7_64x256": ROOT / "tb/models/fakeram7_64x256.sv"}
        cells = netlist.read_cells(netlist.liberty_files(PLATFORM), masters - set(macros))
        missing = masters - set(macros) - set(cells)
        if missing:
            raise Failure(f"no Liberty for {', '.join(sorted(missing))}")
        models = work / "cells.v"
        models.write_text("".join(netlist.cell_model(name, cells[name]) for name in sorted(cells)))
        files = [ROOT / "tb/eq_sram_fault_pkg.sv", macros["fakeram7_64x256"], models, *files]

        engine_chains = trace(modules["eq_engine"], modules, cells, {})
        inner = {"eq_engine": {index: (index, stages, inverted) for index, stages, inverted in engine_chains}}
        for index, stages, inverted in engine_chains:
            print(f"check-scan: eq_engine chain {index}: {len(stages)} stages, {'inverting' if inverted else 'not inverting'}")

        if options.level == "engine":
            top = modules["eq_engine"]
            chains = engine_chains
            hold = {"test_mode": "1'b1", "rst": "1'b0"}
            setup = {"tasks": "", "steps": "", "watch": ["test_mode"]}
        else:
            top = modules["leshan_eq"]
            chains = trace(top, modules, cells, inner)
            lengths = ", ".join(f"{index}:{len(stages)}" for index, stages, _ in chains)
            print(f"check-scan: leshan_eq chains {lengths}")
            engines = [name for name, (master, _) in top.instances.items() if master == "eq_engine"]
            hold = {"rst_n": "1'b1", "ring_rst_n": "1'b1"}
            setup = {"tasks": TOP_SETUP_TASKS, "steps": TOP_SETUP,
                     "watch": [f"dut.{escape(name)}.test_mode" for name in sorted(engines)]}
        if len(chains) != len(top.bits("scan_in")):
            raise Failure(f"{len(chains)} chains traced of {len(top.bits('scan_in'))} scan inputs")

        tb = work / "scan_tb.sv"
        tb.write_text(bench(top, chains, hold, setup, options.seed))
        output = simulate(work, files, tb, options.simulator)
    except Failure as failure:
        print(f"check-scan {options.level} FAIL: {failure}")
        return 1

    lines = [line for line in output.splitlines() if line.startswith("SCAN")]
    print("\n".join(lines))
    summary = [line for line in lines if " mismatches" in line]
    bad = [line for line in summary if not line.endswith(" 0 mismatches")]
    lost = [line for line in lines if line.startswith("SCAN test_mode lost") and not line.endswith(" 0 samples")]
    if len(summary) != len(chains) or bad or lost or not any(line.startswith("SCAN test_mode") for line in lines):
        print(f"check-scan {options.level} FAIL: {len(bad)} chains with mismatches, test_mode {'lost' if lost else 'held'}; see {work / 'run.log'}")
        return 1
    print(f"check-scan {options.level} PASS: {len(chains)} chains shift a random pattern; test_mode held")
    return 0


def escape(name):
    return name if name.replace("_", "a").isalnum() else f"\\{name} "


if __name__ == "__main__":
    sys.exit(main())
