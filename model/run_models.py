#!/usr/bin/env python3
# Protocol model checks

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

MODEL_DIR = Path(__file__).resolve().parent / "murphi"
THREADS = 4
TIME_LIMIT = 300

# Each mutant replaces one or more pieces of a model and must be caught by a
# named check.
# The checker runs in several threads, so the first error found can differ
# between runs where two checks can see the same fault.
MUTANTS = [
    ("tce_msg", "release_without_credit",
     "rob[head].state = R_VALID & credits > 0", "rob[head].state = R_VALID",
     ("staging buffer overflow", "(credits - 1)")),
    ("tce_msg", "no_hold_on_armed_barrier",
     "queue_count > 0 & !walking & !barrier[queue[0].bar].armed", "queue_count > 0 & !walking",
     "descriptor adds to another use of its barrier"),
    ("tce_msg", "allocate_without_free_tag",
     "walking & in_use < TAGS\n", "walking & (in_use < TAGS | rob[tail].state != R_AWAIT)\n",
     "tag allocated while still held"),
    ("tce_msg", "staging_one_entry_short",
     "  if staging_count = CREDITS then", "  if staging_count = CREDITS - 1 then",
     "staging buffer overflow"),
    ("tce_msg", "complete_without_armed",
     "if barrier[b].armed & barrier[b].outstanding = 0 then", "if barrier[b].outstanding = 0 then",
     "barrier completed before its use was committed"),
    ("tce_msg", "credit_lost",
     "  credits := credits + 1;\n  credits_in_flight := credits_in_flight - 1;",
     "  credits_in_flight := credits_in_flight - 1;",
     "credits are conserved"),
    ("tce_msg", "error_flag_dropped",
     "barrier[b].err := barrier[b].err | commit.err;", "barrier[b].err := barrier[b].err;",
     "completion error flag differs from the use's returns"),
    ("tce_pipe", "arm_counts_in_same_cycle",
     "if barrier[b].armed & barrier[b].committed + commit_top.bytes = barrier[b].expected then",
     "if (barrier[b].armed | (leave & queue[0].last & queue[0].bar = b))"
     " & barrier[b].committed + commit_top.bytes = barrier[b].expected then",
     "barrier completed before its use was committed"),
    ("tce_pipe", "stray_return_taken",
     "    if awaiting[ret_tag] then\n      return_reg.valid := true;",
     "    if awaiting[ret_tag] | valid[ret_tag] then\n      return_reg.valid := true;",
     "reorder-buffer entry overwritten before its release"),
    ("tce_pipe", "valid_bit_one_edge_early",
     "      awaiting[ret_tag] := false;\n",
     "      awaiting[ret_tag] := false;\n      valid[ret_tag] := true;\n",
     "valid bit set before the reorder-buffer write"),
    ("tce_pipe", "return_before_transfer",
     ("    request.tag := tail;\n", "    awaiting[request.tag] := true;\n    clear_tag(request);"),
     ("    request.tag := tail;\n    awaiting[tail] := true;\n", "    clear_tag(request);"),
     "reorder-buffer entry read and written at one edge"),
    ("tce_pipe", "drained_without_commits",
     "  return sectors_after_release() > 0 | commit_reg.valid | commit_top.valid;",
     "  return sectors_after_release() > 0;",
     "drained engine holds nothing"),
    ("tce_pipe", "beat_from_newest_entry",
     "    beat := staging[0];", "    beat := staging[staging_count - 1];",
     "beat written out of tag order"),
    ("tce_pipe", "release_without_credit",
     "release := valid[head] & credits > 0;", "release := valid[head];",
     ("staging buffer overflow", "(credits - 1)")),
    ("tce_pipe", "release_waits_for_two",
     "release := valid[head] & credits > 0;",
     "release := valid[head] & valid[(head + 1) % TAGS] & credits > 0;",
     "engine can drain"),
]


def check(source, build, name):
    c_file = build / f"{name}.c"
    binary = build / name
    log = build / f"{name}.log"
    subprocess.run(["rumur", "--threads", str(THREADS), "--deadlock-detection", "stuck",
                    "--output", str(c_file), str(source)], check=True, capture_output=True, text=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", str(binary), str(c_file), "-lpthread"], check=True)

    start = time.monotonic()
    try:
        run = subprocess.run([str(binary)], capture_output=True, text=True, timeout=TIME_LIMIT)
        output = run.stdout + run.stderr
        timed_out = False
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        timed_out = True
    seconds = time.monotonic() - start
    log.write_text(output)

    states = re.search(r"(\d+) states, (\d+) rules fired", output)
    trace = re.search(r"error trace for the error:\s*\n\s*(.+)", output) \
        or re.search(r"(liveness property .+ violated)", output)
    if timed_out:
        verdict = "timeout"
    elif "No error found." in output:
        verdict = "pass"
    elif trace:
        verdict = "error"
    else:
        verdict = "unparsed"
    return {
        "verdict": verdict,
        "states": int(states.group(1)) if states else None,
        "seconds": seconds,
        "message": trace.group(1).strip() if trace else "",
        "log": log,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/model")
    parser.add_argument("--no-mutants", action="store_true")
    parser.add_argument("--mutants-only", action="store_true")
    args = parser.parse_args()

    if shutil.which("rumur") is None:
        print("FAIL: rumur is not installed (apt-get install rumur)")
        return 1
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    failures = 0

    # Check each model as written
    for name in () if args.mutants_only else ("tce_msg", "tce_pipe"):
        print(f"checking {name} ...", flush=True)
        result = check(MODEL_DIR / f"{name}.m", build, name)
        states = result["states"] if result["states"] is not None else "?"
        print(f"  {result['verdict']}: {states} states in {result['seconds']:.0f} s"
              f" {result['message']}", flush=True)
        if result["verdict"] != "pass":
            failures += 1
            print(f"  FAIL: see {result['log']}")

    # Check that every mutant is caught
    if not args.no_mutants:
        mutant_dir = build / "mutants"
        mutant_dir.mkdir(exist_ok=True)
        for model, mutant, old, new, expected in MUTANTS:
            text = (MODEL_DIR / f"{model}.m").read_text()
            olds = (old,) if isinstance(old, str) else old
            news = (new,) if isinstance(new, str) else new
            if any(text.count(piece) != 1 for piece in olds):
                print(f"  FAIL: mutant {mutant} does not match {model}.m exactly once")
                failures += 1
                continue
            for piece, replacement in zip(olds, news):
                text = text.replace(piece, replacement)
            source = mutant_dir / f"{model}_{mutant}.m"
            source.write_text(text)
            print(f"mutant {model}/{mutant} ...", flush=True)
            result = check(source, mutant_dir, f"{model}_{mutant}")
            expected = (expected,) if isinstance(expected, str) else expected
            caught = result["verdict"] == "error" and any(text in result["message"] for text in expected)
            print(f"  {'caught' if caught else 'FAIL: not caught'}: {result['message'] or result['verdict']}"
                  f" after {result['states']} states", flush=True)
            if not caught:
                failures += 1

    print(f"{'FAIL' if failures else 'PASS'}: {failures} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
