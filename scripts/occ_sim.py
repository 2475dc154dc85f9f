#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from netlist_names import plain_name, plain_netlist, plain_sdf
from occ_cut import OUTPUTS, CutError, cut, restrict_sdf

ROOT = Path(__file__).resolve().parent.parent
SRAMS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
OCCS = {"CORE_OCC_OUT": "u_occ_core.u_out_mux", "ADC_OCC_OUT": "u_occ_adc.u_out_mux"}


def fail(text):
    print(f"ERROR {text}")
    print("OCC SIM FAIL")
    sys.exit(1)


def kit_models():
    cells = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"
    sram_dir = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [cells] + [sram_dir / f"{name}.v" for name in SRAMS] + [sram_dir / name for name in SRAM_CORES]
    for model in models:
        if not model.is_file():
            fail(f"missing kit model {model}")
    return models


def rtl_sources(root, occ_file):
    file_list = root / "rtl/files.f"
    if not file_list.is_file():
        fail(f"missing {file_list}")
    sources = []
    for line in file_list.read_text().split():
        path = root / line
        if occ_file and path.name == "occ.sv":
            path = Path(occ_file).resolve()
        if not path.is_file():
            fail(f"missing RTL file {path}")
        sources.append(path)
    return sources


def main():
    parser = argparse.ArgumentParser(description="OCC pulse simulation in Icarus")
    parser.add_argument("--netlist", help="gate-level netlist (default: the RTL of rtl/files.f)")
    parser.add_argument("--sdf", help="delays for the netlist, written by OpenSTA")
    parser.add_argument("--cut", action="store_true", help="simulate only the fan-in cone of both OCC outputs")
    parser.add_argument("--root", default=str(ROOT), help="checkout whose rtl/files.f is simulated")
    parser.add_argument("--occ", help="replacement for rtl/occ.sv in an RTL run")
    parser.add_argument("--steps", type=int, default=95, help="phase steps across one functional period")
    parser.add_argument("--max-delay", type=float, default=2.0, help="ns from a source clock edge to the OCC output")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds per simulation")
    parser.add_argument("--out", default=str(ROOT / "build/checks/occ"))
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.sdf and not args.netlist:
        fail("--sdf needs --netlist")
    if args.cut and not args.netlist:
        fail("--cut needs --netlist")

    # SOURCES AND PROBES
    defines = []
    flags = []
    if args.netlist:
        netlist = Path(args.netlist).resolve()
        if not netlist.is_file():
            fail(f"missing netlist {netlist}")
        sdf = Path(args.sdf).resolve() if args.sdf else None
        if sdf and not sdf.is_file():
            fail(f"missing SDF {sdf}")

        # The cone keeps the original instance names, so the SDF of the whole block applies to it
        # once the entries of every other instance are dropped.
        if args.cut:
            try:
                kept, ports, cells = cut(netlist, kit_models(), out / "occ_cut.v")
                print(f"cone of the OCC outputs: {len(kept)} cells from ports {' '.join(sorted(ports))}")
                if sdf:
                    interconnects, annotated, missing = restrict_sdf(sdf, out / "occ_cut.sdf", kept)
                    untimed = {name for name in missing if cells[name].startswith("sg13g2_tie")}
                    if missing - untimed:
                        fail(f"{sdf} has no delays for {' '.join(sorted(missing - untimed)[:5])}")
                    print(f"delays kept: {annotated} cells, {interconnects} interconnects")
                    sdf = out / "occ_cut.sdf"
            except CutError as error:
                fail(str(error))
            netlist = out / "occ_cut.v"

        plain = out / "netlist_plain.v"
        try:
            text = plain_netlist(netlist, plain)
        except ValueError as error:
            fail(str(error))
        sources = [plain]
        probes = {}
        for name, instance in OCCS.items():
            if not re.search(r"\b" + plain_name(instance) + r"\s*\(", text):
                fail(f"{netlist} has no instance {instance}")
            probes[name] = f"dut.{plain_name(instance)}.X"
        if args.cut:
            probes = {name: f"dut.{port}" for name, instance in OCCS.items()
                      for port, source in OUTPUTS.items() if source == instance}
        if sdf:
            try:
                plain_sdf(sdf, out / "delays_plain.sdf")
            except ValueError as error:
                fail(str(error))
            defines.append(f'`define SDF_FILE "{out / "delays_plain.sdf"}"')
            flags += ["-gspecify", "-ginterconnect"]
        label = f"netlist {Path(args.netlist).name}" + (" cut to the OCC cone" if args.cut else "")
        label += f" with {Path(args.sdf).name}" if args.sdf else " without delays"
    else:
        sources = rtl_sources(Path(args.root).resolve(), args.occ)
        probes = {name: f"dut.{instance}.X" for name, instance in OCCS.items()}
        label = "RTL" + (f" with {Path(args.occ).name}" if args.occ else "")
    defines += [f"`define {name} {path}" for name, path in probes.items()]
    header = out / "occ_probes.svh"
    header.write_text("\n".join(defines) + "\n")

    # BUILD
    bench = [ROOT / "tests/occ/occ_monitor.sv", ROOT / "tests/occ/occ_tb.sv"]
    image = out / "occ_tb.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", *flags, "-s", "occ_tb", "-o", str(image),
               str(header), *map(str, bench), *map(str, sources), *map(str, kit_models())]
    (out / "build.cmd").write_text(" ".join(command) + "\n")
    build = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        errors = [line for line in (build.stdout + build.stderr).splitlines() if ": error" in line]
        print("\n".join(errors[:10]))
        fail(f"iverilog failed, see {out / 'build.log'}")

    # RUN
    # The sweep is split into ranges of steps, one simulation each.
    jobs = max(1, min(args.jobs, args.steps))
    bounds = [round(index * args.steps / jobs) for index in range(jobs + 1)]
    runs = []
    started = time.time()
    for old_log in out.glob("run*.log"):
        old_log.unlink()
    for index in range(jobs):
        log = out / f"run{index}.log"
        plusargs = [f"+steps={args.steps}", f"+first={bounds[index]}", f"+last={bounds[index + 1] - 1}",
                    f"+max_delay={args.max_delay}"]
        handle = open(log, "w")
        process = subprocess.Popen(["vvp", "-n", str(image), *plusargs], stdout=handle, stderr=subprocess.STDOUT)
        runs.append((process, handle, log))

    failed = False
    for process, handle, log in runs:
        try:
            process.wait(timeout=max(1, args.timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            print(f"ERROR {log.name} timed out")
            failed = True
        handle.close()
        if process.returncode != 0:
            print(f"ERROR {log.name}: vvp exit code {process.returncode}")
            failed = True

    # RESULTS
    totals = {}
    for _, _, log in runs:
        text = log.read_text()
        for line in text.splitlines():
            if line.startswith("ERROR") or line.startswith("SDF ERROR"):
                print(f"{log.name}: {line}")
                failed = True
        done = re.search(r"^OCC_DONE errors=(\d+)", text, re.M)
        if not done:
            print(f"ERROR {log.name} has no final line")
            failed = True
        elif int(done.group(1)) != 0:
            failed = True
        for match in re.finditer(r"^OCC_RESULT (\w+) (.*)$", text, re.M):
            fields = dict(item.split("=") for item in match.group(2).split())
            total = totals.setdefault(match.group(1), {"captures": 0, "shifts": 0, "returns": 0, "errors": 0,
                                                        "min_func_high": 1e9, "min_scan_high": 1e9, "min_low": 1e9})
            for key in ("captures", "shifts", "returns", "errors"):
                total[key] += int(fields[key])
            for key in ("min_func_high", "min_scan_high", "min_low"):
                total[key] = min(total[key], float(fields[key]))

    period = 9.435
    print(f"OCC simulation on {label}: {args.steps} phase steps of {period / args.steps:.3f} ns, "
          f"{time.time() - started:.0f} s")
    print(f"{'domain':8} {'captures':>9} {'shifts':>7} {'returns':>8} {'min func high':>14} {'min scan high':>14} "
          f"{'min low':>8} {'errors':>7}")
    for domain in ("core", "adc"):
        if domain not in totals:
            print(f"ERROR no result for the {domain} OCC")
            failed = True
            continue
        total = totals[domain]
        print(f"{domain:8} {total['captures']:9} {total['shifts']:7} {total['returns']:8} "
              f"{total['min_func_high']:11.3f} ns {total['min_scan_high']:11.3f} ns {total['min_low']:5.3f} ns "
              f"{total['errors']:7}")
        if total["captures"] < args.steps * 2:
            print(f"ERROR only {total['captures']} captures checked for {domain}")
            failed = True
    print(f"limits: exactly 2 functional pulses per capture, every high and low phase at least "
          f"{0.45 * period:.3f} ns (scan pulses {0.45 * 40:.1f} ns)")
    print("OCC SIM FAIL" if failed else "OCC SIM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
