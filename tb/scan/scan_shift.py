#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLAVOURS = ("R", "L", "SL")
PRIMITIVES = ("altos_dff", "altos_dff_err", "altos_dff_sr_0", "altos_dff_sr_err", "altos_latch")


def kit_cells(path, models):
    """Write the kit's cell models in a form that Verilator reads, for every threshold flavour.

    Verilator has no table primitives and does not drive the delayed_* nets of timing
    checks, so specify blocks are dropped, each delayed net follows its pin, and the
    primitives become named instances of the stand-ins in kit_primitives.v.
    """
    modules = []
    sources = sorted(glob.glob(os.path.join(models, "asap7sc7p5t_*.v")))
    if not sources:
        sys.exit("SCAN FAIL: no cell models in %s" % models)
    sources.append(os.path.join(models, "empty.v"))
    for source in sources:
        text = open(source).read()
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b(.*?)\bendmodule\b", text, re.S):
            modules.append((match.group(1), match.group(2)))

    converted = []
    for name, body in modules:
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        header = re.match(r"\s*\(([^)]*)\)", body)
        ports = header.group(1).replace(" ", "").split(",") if header else []
        delayed = [pin for pin in ports if re.search(r"\bdelayed_%s\b" % pin, body)]
        assigns = "".join("\tassign delayed_%s = %s;\n" % (pin, pin) for pin in delayed)
        count = [0]

        def name_instance(match):
            count[0] += 1
            return "%s u_primitive%d (" % (match.group(1), count[0])

        body = re.sub(r"\b(%s)\s*\(" % "|".join(PRIMITIVES), name_instance, body)
        used = set(re.findall(r"\b(altos_\w+) u_primitive", body))
        unknown = used - set(PRIMITIVES)
        if unknown:
            sys.exit("SCAN FAIL: no stand-in for %s" % ", ".join(sorted(unknown)))
        body = body.rstrip() + "\n" + assigns
        converted.append((name, body))

    with open(path, "w") as stream:
        stream.write("`timescale 1ns/10ps\n")
        for flavour in FLAVOURS:
            for name, body in converted:
                stream.write("module %s_ASAP7_75t_%s%sendmodule\n\n" % (name, flavour, body))


def read_chains(path):
    """Return a list of chains, each a dict of length, inversions and items."""
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"length": int(words[3]), "inversions": int(words[5]), "items": []})
        else:
            chains[-1]["items"].append(words)
    return chains


def totals(chains, blocks):
    """Length and inversions of each chain, partition segments included."""
    result = []
    for index, chain in enumerate(chains):
        length = chain["length"]
        inversions = chain["inversions"]
        for item in chain["items"]:
            if item[0] == "block":
                master, segment = item[2], int(item[3])
                if master not in blocks:
                    sys.exit("SCAN FAIL: chain %d passes %s, but no --block %s was given" % (index, item[1], master))
                inner = blocks[master]["chains"][segment]
                length += inner["length"]
                inversions += inner["inversions"]
        result.append((length, inversions))
    return result


def break_link(netlist, chains, path):
    """Copy the netlist with the middle flop of chain 0 cut off from its predecessor."""
    flops = [item[1] for item in chains[0]["items"] if item[0] == "flop"]
    victim = flops[len(flops) // 2].replace("\\", "")
    text = open(netlist).read()
    found = re.search(r"\\%s\s+\(" % re.escape(victim), text)
    if not found:
        sys.exit("SCAN FAIL: flop %s is not in %s" % (victim, netlist))
    start = found.start()
    end = text.index(");", start)
    cell = text[start:end]
    cut = re.sub(r"\.SI\((.*?)\)", ".SI(1'b0)", cell, count=1)
    if cut == cell:
        sys.exit("SCAN FAIL: flop %s has no SI connection" % victim)
    with open(path, "w") as stream:
        stream.write(text[:start] + cut + text[end:])
    return victim


def write_netlist(odb, path):
    script = path + ".tcl"
    with open(script, "w") as stream:
        stream.write("read_db {%s}\nwrite_verilog {%s}\n" % (odb, path))
    subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script], check=True,
                   stdout=subprocess.DEVNULL)


def main():
    parser = argparse.ArgumentParser(description="Shift a stream through every scan chain of a netlist.")
    parser.add_argument("--top", required=True, help="gla_lane, gla_gate or gla_top")
    parser.add_argument("--netlist", help="netlist written by write_verilog")
    parser.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--chains", required=True, help="chain description from stitching")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=NETLIST:CHAINS of a partition inside the top")
    parser.add_argument("--work", help="work folder")
    parser.add_argument("--models", help="the kit's Verilog cell models, by default under $FLOW_HOME")
    parser.add_argument("--margin", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", action="store_true",
                        help="cut one link of chain 0 in a copy and expect the check to fail")
    args = parser.parse_args()

    work = args.work or os.path.join(PROJECT, "build", "scan", "sim", args.top + ("_broken" if args.break_chain else ""))
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # NETLISTS
    netlist = args.netlist
    if args.odb:
        netlist = os.path.join(work, args.top + ".v")
        write_netlist(os.path.abspath(args.odb), netlist)
    if not netlist:
        sys.exit("SCAN FAIL: give --netlist or --odb")
    chains = read_chains(args.chains)
    blocks = {}
    for entry in args.block:
        master, files = entry.split("=", 1)
        block_netlist, block_chains = files.split(":", 1)
        blocks[master] = {"netlist": block_netlist, "chains": read_chains(block_chains)}
    if args.break_chain:
        broken = os.path.join(work, args.top + "_broken.v")
        victim = break_link(netlist, chains, broken)
        print("cut the scan input of %s in chain 0" % victim)
        netlist = broken

    models = args.models
    if not models:
        if "FLOW_HOME" not in os.environ:
            sys.exit("SCAN FAIL: set FLOW_HOME or give --models")
        models = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    cells = os.path.join(work, "kit_cells.v")
    kit_cells(cells, models)

    # BUILD
    define = ["+define+SCAN_TOP"] if args.top == "gla_top" else ["+define+SCAN_DUT=" + args.top]
    sources = [os.path.join(PROJECT, "tb", "scan", "scan_shift_tb.sv"),
               os.path.join(PROJECT, "tb", "scan", "kit_primitives.v"),
               os.path.join(PROJECT, "sim", "fakeram_256x128.v"),
               cells, netlist] + [block["netlist"] for block in blocks.values()]
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    build = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
             "--Mdir", objects, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-SPECIFYIGN"] + define + sources
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print("SCAN FAIL: Verilator build failed, see %s" % log.name)
            return 1
    built = time.time()

    # SHIFT
    plusargs = ["+chains=%d" % len(chains), "+margin=%d" % args.margin, "+seed=%d" % args.seed]
    for index, (length, inversions) in enumerate(totals(chains, blocks)):
        plusargs += ["+length%d=%d" % (index, length), "+invert%d=%d" % (index, inversions % 2)]
    run = subprocess.run([os.path.join(objects, "Vscan_shift_tb")] + plusargs,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "shift.log"), "w") as log:
        log.write(run.stdout)
    print(run.stdout, end="")
    print("build %.0f s, shift %.0f s" % (built - started, time.time() - built))

    passed = run.returncode == 0 and "SCAN PASS" in run.stdout and "SCAN FAIL" not in run.stdout
    if args.break_chain:
        if passed:
            print("SCAN FAIL: the cut chain was not detected")
            return 1
        print("SCAN BREAK DETECTED: the bench fails on a cut chain, as it must")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
