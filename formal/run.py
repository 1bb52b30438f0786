#!/usr/bin/env python3
"""Clock-crossing proofs and planted faults."""

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
SOURCES = ["async_fifo.sv", "crossing_reset.sv", "reset_sync.sv", "pulse_sync.sv",
           "count_sync.sv", "sync_bit.sv"]

FIFO_PROBES = ["wr_clear", "rd_clear", "wr_pending", "rd_pending", "write_bin", "write_gray",
               "write_gray_meta", "write_gray_rd", "read_bin_ahead", "read_gray", "read_gray_ahead",
               "read_gray_meta", "read_gray_wr", "read_bin_wr"]
HANDSHAKE_PROBES = ["req", "tail", "pending_sync", "req_sync", "ack_sync"]
STAGE_PROBES = ["fetch_bin_ahead", "fetch_gray", "fetch_gray_ahead", "behind", "land_used", "hold_used",
                "stage_valid", "primed", "land_word", "hold_word", "memory_data"]


def fifo(stage, lemmas):
    """FIFO proof with the registers that its invariants read."""
    keep = ["async_fifo/w:%s" % name for name in FIFO_PROBES]
    probes = [(name, "dut." + name) for name in FIFO_PROBES]
    probes += [("memory%d" % i, "dut.memory[%d]" % i) for i in range(4)]
    for side, long in (("wr", "write"), ("rd", "read")):
        keep += ["async_fifo/w:%s_reset.%s" % (long, name) for name in HANDSHAKE_PROBES]
        probes += [("%s_%s" % (side, name), "dut.%s_reset.%s" % (long, name)) for name in HANDSHAKE_PROBES]
    if stage:
        keep += ["async_fifo/w:g_stage.%s" % name for name in STAGE_PROBES + ["taken"]]
        probes += [(name, "dut.g_stage." + name) for name in STAGE_PROBES]
        probes += [("stage_taken", "dut.g_stage.taken")]
    return dict(harness="fifo", tops=["async_fifo", "reset_sync"], keep=keep, probes=probes,
                params={"WIDTH": 2, "ADDR_BITS": 2, "READ_STAGE": int(stage)},
                settings={"READ_STAGE": int(stage), "VISIBLE_EDGES": 5 if stage else 3,
                          "LEMMAS": int(lemmas)})


PULSE = dict(harness="pulse", tops=["pulse_sync", "reset_sync"],
             keep=["pulse_sync/w:%s" % name for name in ("src_held", "dst_held", "src_clear", "dst_pending")],
             probes=[(name, "dut." + name) for name in ("src_held", "dst_held", "src_clear", "dst_pending")])
COUNT = dict(harness="count", tops=["count_sync", "reset_sync"], params={"WIDTH": 3},
             keep=["count_sync/w:dst_held"], probes=[("dst_held", "dut.dst_held")])
RESET = dict(harness="reset", tops=["crossing_reset", "reset_sync", "sync_bit"],
             params={"RESET_VALUE": 1},
             keep=["crossing_reset/w:%s" % name for name in HANDSHAKE_PROBES],
             probes=[("%s_%s" % (side, name), "%s_side.%s" % (side, name))
                     for side in ("a", "b") for name in ("tail", "pending_sync", "req_sync", "ack_sync")])

PROOFS = {
    "fifo_direct_lemmas": fifo(False, True),
    "fifo_direct": fifo(False, False),
    "fifo_stage_lemmas": fifo(True, True),
    "fifo_stage": fifo(True, False),
    "pulse": PULSE,
    "count": COUNT,
    "reset": RESET,
}

# Planted faults: file, replacements, proofs to run
FAULTS = [
    ("F1", "FIFO write pointer cleared by its own reset", "async_fifo.sv",
     [("    if (wr_clear) begin\n      write_bin  <= '0;",
       "    if (wr_clear || wr_rst) begin\n      write_bin  <= '0;")],
     ["fifo_direct_lemmas", "fifo_direct", "fifo_stage_lemmas", "fifo_stage"]),
    ("F2", "FIFO pointer synchronizers never cleared", "async_fifo.sv",
     [("    if (wr_held) begin\n      read_gray_meta <= '0;",
       "    if (1'b0) begin\n      read_gray_meta <= '0;"),
      ("    if (rd_held) begin\n      write_gray_meta <= '0;",
       "    if (1'b0) begin\n      write_gray_meta <= '0;")],
     ["fifo_direct_lemmas", "fifo_direct", "fifo_stage_lemmas", "fifo_stage"]),
    ("F3", "Pulse toggle cleared by its own reset", "pulse_sync.sv",
     [("if (src_clear)                  toggle <= 1'b0;",
       "if (src_clear || src_rst)       toggle <= 1'b0;")],
     ["pulse"]),
    ("F4", "Counter gray code not frozen in reset", "count_sync.sv",
     [("if (!src_pending || src_clear)", "if (1'b1)")],
     ["count"]),
    ("F5", "Crossing cleared without the acknowledge", "crossing_reset.sv",
     [("assign clear = ack || (req && ack_seen);", "assign clear = ack || req;")],
     ["fifo_direct_lemmas", "fifo_direct", "fifo_stage_lemmas", "fifo_stage", "pulse", "count", "reset"]),
    ("F6", "Running side not held by the other side's pending reset", "crossing_reset.sv",
     [("|| ack_sync[0] || req_sync[0] || pending_sync;", "|| ack_sync[0] || req_sync[0];")],
     ["fifo_direct_lemmas", "fifo_direct", "fifo_stage_lemmas", "fifo_stage", "pulse", "count", "reset"]),
    ("F7", "Read stage address ahead while the stage fills", "async_fifo.sv",
     [("read_address <= fetch_next ? fetch_bin_ahead_next", "read_address <= behind_next ? fetch_bin_ahead_next")],
     ["fifo_stage_lemmas", "fifo_stage"]),
    ("F8", "Request raised only while the other side requests", "crossing_reset.sv",
     [("else if (pending && !tail && !ack_seen) req <= 1'b1;",
       "else if (pending && !tail && !ack_seen && req_sync[0]) req <= 1'b1;")],
     ["reset"]),
]


def yosys_front(rtl, proof):
    """Yosys commands that read the RTL and the harness and flatten them."""
    files = " ".join(str(rtl / name) for name in SOURCES)
    tops = " ".join("--top %s" % top for top in proof["tops"])
    params = " ".join("-G %s=%s" % item for item in proof.get("params", {}).items())
    settings = " ".join("-chparam %s %s" % item for item in proof.get("settings", {}).items())
    harness = "%s %s" % (HERE / "harness" / ("%s_harness.sv" % proof["harness"]),
                         HERE / "harness" / "handshake_invariants.sv")
    lines = [
        "read_slang %s %s %s" % (files, tops, params),
        "read_verilog -formal -sv %s" % harness,
        "hierarchy -check -top %s_harness %s" % (proof["harness"], settings),
    ]
    lines += ["setattr -set keep 1 %s" % wire for wire in proof.get("keep", [])]
    lines += ["proc", "flatten", "opt_clean", "memory_collect", "memory_map"]
    lines += ["connect -set %s %s" % probe for probe in proof.get("probes", [])]
    lines += ["opt_clean"]
    return lines


def run_yosys(lines, log):
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(lines)],
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode == 0


def build_model(work, rtl, proof, metastable=True):
    """Write model.il with every crossing's first flop made metastable."""
    work.mkdir(parents=True, exist_ok=True)
    front = yosys_front(rtl, proof)
    if not run_yosys(front + ["write_json %s" % (work / "design.json")], work / "front.log"):
        return "yosys could not read the design (%s)" % (work / "front.log")
    with open(work / "sites.log", "w") as handle:
        found = subprocess.run([sys.executable, str(HERE / "metastable.py"), str(work / "design.json"),
                                str(work / "sites.ys")], stdout=handle, stderr=subprocess.STDOUT)
    if found.returncode != 0:
        return "no crossing flops found (%s)" % (work / "sites.log")
    if not metastable:
        (work / "sites.ys").write_text("")
    back = ["script %s" % (work / "sites.ys"),
            "techmap -map %s t:$__meta_dff t:$__meta_adff t:$__meta_aldff" % (HERE / "metastable.v"),
            "opt_clean", "check -assert", "write_rtlil %s" % (work / "model.il")]
    if not run_yosys(front + back, work / "model.log"):
        return "model rewrite or check failed (%s)" % (work / "model.log")
    shutil.copy(HERE / ("%s.sby" % proof["harness"]), work / ("%s.sby" % proof["harness"]))
    return None


def run_sby(work, proof, task, timeout):
    """Run one sby task and return its status and a detail line."""
    name = proof["harness"]
    shutil.rmtree(work / ("%s_%s" % (name, task)), ignore_errors=True)
    start = time.time()
    with open(work / ("%s_%s.log" % (name, task)), "w") as handle:
        # Give each task its own folder and status database, because sby
        # otherwise shares one between the tasks of a file and a task that
        # starts can delete it under one that is still running
        process = subprocess.Popen(["sby", "-f", "-d", "%s_%s" % (name, task), "%s.sby" % name, task],
                                   cwd=work,
                                   stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return "UNDECIDED", "timed out after %d s" % timeout, time.time() - start
    elapsed = time.time() - start
    text = (work / ("%s_%s.log" % (name, task))).read_text()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if not done:
        return "UNDECIDED", "no result line in the sby log", elapsed
    status = done[-1][0]
    failed = re.findall(r"(?:failed assertion|unreached cover statement) .* at (\S+)", text)
    detail = ", ".join(sorted({path.split("/")[-1] for path in failed}))
    if status == "PASS":
        return "PASS", "", elapsed
    if status == "FAIL":
        return "FAIL", detail or "failed", elapsed
    return "UNDECIDED", "sby status %s" % status, elapsed


def plant(build, fault):
    """Copy the library and apply one fault to the copy."""
    ident, _, filename, edits, _ = fault
    rtl = build / "faults" / ident / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    rtl.mkdir(parents=True)
    for name in SOURCES:
        shutil.copy(ROOT / "rtl" / "lib" / name, rtl / name)
    text = (rtl / filename).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            return None, "the line to change occurs %d times in %s" % (text.count(old), filename)
        text = text.replace(old, new)
    (rtl / filename).write_text(text)
    return rtl, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "lib"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--only", nargs="*", help="proofs to run, all when omitted")
    parser.add_argument("--no-proofs", action="store_true", help="run only the fault runs")
    parser.add_argument("--no-faults", action="store_true")
    parser.add_argument("--no-metastability", action="store_true",
                        help="let every first flop take its input as sampled, for comparison")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    if args.no_metastability:
        build = build / "plain"
    rtl = Path(args.rtl).resolve()
    for tool in ("yosys", "sby", "yosys-abc", "yosys-smtbmc"):
        if shutil.which(tool) is None:
            print("formal: %s not found, nothing was proved" % tool)
            return 1

    # Collect the runs
    runs = []
    names = args.only if args.only else list(PROOFS)
    for name in names:
        if name not in PROOFS:
            print("formal: unknown proof %s" % name)
            return 1
        if not args.no_proofs:
            runs.append(("proof", name, PROOFS[name], rtl, "prove", None))
            runs.append(("cover", name, PROOFS[name], rtl, "cover", None))
    if not args.no_faults:
        for fault in FAULTS:
            copy, problem = plant(build, fault)
            for name in fault[4]:
                if args.only and name not in names:
                    continue
                if copy is None:
                    runs.append(("fault-error", name, None, None, None, (fault, problem)))
                else:
                    runs.append(("fault", name, PROOFS[name], copy, "prove", fault))

    # Build each model once
    def label_of(run):
        kind, name, _, _, _, extra = run
        return "%s-%s" % (extra[0], name) if kind == "fault" else name

    models = {}
    for run in runs:
        if run[0] != "fault-error":
            models.setdefault(label_of(run), (run[2], run[3]))

    def build_one(item):
        label, (proof, source) = item
        print("formal: %-26s building model" % label, flush=True)
        return label, build_model(build / label, source, proof, not args.no_metastability)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        built = dict(pool.map(build_one, models.items()))

    # Run every task
    def execute(run):
        kind, name, proof, _, task, extra = run
        if kind == "fault-error":
            return run, "UNDECIDED", extra[1], 0.0
        label = label_of(run)
        if built[label]:
            return run, "UNDECIDED", built[label], 0.0
        print("formal: %-26s %-6s started" % (label, task), flush=True)
        status, detail, elapsed = run_sby(build / label, proof, task, args.timeout)
        print("formal: %-26s %-6s %s after %.0f s" % (label, task, status, elapsed), flush=True)
        return run, status, detail, elapsed

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for outcome in pool.map(execute, runs):
            results.append(outcome)

    # Judge and report each result
    problems = 0
    caught = {}
    print()
    for run, status, detail, elapsed in results:
        kind, name, _, _, task, extra = run
        if kind == "proof":
            verdict = {"PASS": "proved", "FAIL": "FAILED"}.get(status, "UNDECIDED")
            ok = status == "PASS"
        elif kind == "cover":
            verdict = {"PASS": "all covers reached", "FAIL": "COVER UNREACHED"}.get(status, "UNDECIDED")
            ok = status == "PASS"
        else:
            fault = extra[0] if kind == "fault" else extra[0][0]
            verdict = {"PASS": "not caught", "FAIL": "caught"}.get(status, "UNDECIDED")
            ok = status != "UNDECIDED"
            caught.setdefault(fault, []).append(name if status == "FAIL" else None)
            name = "%s-%s" % (fault, name)
        problems += 0 if ok else 1
        print("formal: %-8s %-24s %-6s %-32s %7.1f s  %s" % (kind, name, task or "", verdict, elapsed, detail))

    for fault in FAULTS:
        if fault[0] not in caught:
            continue
        by = [name for name in caught[fault[0]] if name]
        print("formal: fault %s (%s): %s" % (fault[0], fault[1], "caught by " + ", ".join(by) if by else "NOT CAUGHT"))
        problems += 0 if by else 1

    print("formal: %d runs, %d problems" % (len(results), problems))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
