import argparse
import json
import os
import re
import subprocess
import sys

CLOCK_GATE_MODEL = "tb/macros/ICGx1_ASAP7_75t_R.sv"
PERIOD = "+period_ns=1.25"
RUN_SECONDS = 600

# targets (Specification, Targets and Known risks)
BIST_CYCLES_MAX = 10000
HIT_LATENCY_MAX = 7

# the paths that the benches read, which must be clean for a record
SOURCES = ["rtl", "tb", "tests/cases", "designs"]

FAULT = "u_lane1.u_stack_mem1"
FAULT_WORD = "00000080"
WRONG_WORD = "00000040"


def fail(message):
    print("CHECK FAIL: " + message, flush=True)
    sys.exit(1)


def git(arguments):
    return subprocess.run(["git"] + arguments, capture_output=True, text=True, check=True).stdout.strip()


def build(name, design, folder, jobs):
    entry = json.load(open(design))
    bench = entry["bench"]
    sources = [CLOCK_GATE_MODEL] + entry["files"] + bench["files"]
    for path in sources:
        if not os.path.isfile(path):
            fail("%s: missing source %s" % (name, path))
    objects = os.path.join(folder, name)
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--build-jobs", str(jobs),
               "--top-module", bench["top"], "-Mdir", objects, "-o", "bench"] + sources
    log = os.path.join(folder, name + "_build.log")
    with open(log, "w") as file:
        file.write(" ".join(command) + "\n")
        file.flush()
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode
    program = os.path.join(objects, "bench")
    if status != 0 or not os.path.isfile(program):
        fail("%s: Verilator stopped with status %d, see %s" % (name, status, log))
    return program


def simulate(program, plusargs, log):
    command = [program] + plusargs.split() + [PERIOD]
    with open(log, "w") as file:
        try:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = None
    text = open(log).read()
    return status, text


def verdict(status, text):
    passed = status == 0 and text.count("BENCH PASS") == 1 and "BENCH FAIL" not in text
    failed = "BENCH FAIL" in text and "BENCH PASS" not in text
    if re.search(r"%Error|Assertion failed", text):
        passed = False
    return passed, failed


def lines(text, pattern):
    return [line for line in text.splitlines() if re.search(pattern, line)]


def figure(name, text, log):
    found = re.findall(r"^FIGURE %s (\d+)$" % name, text, re.M)
    if len(found) != 1:
        fail("%s: %d lines 'FIGURE %s', expected one" % (log, len(found), name))
    return int(found[0])


def bist_words(text, log, expected, count):
    words = re.findall(r"^bist: BIST_FAIL reads 0x([0-9a-f]{8}) ", text, re.M)
    if len(words) != count:
        fail("%s: %d BIST_FAIL reads printed, expected %d" % (log, len(words), count))
    for word in words:
        if int(word, 16) & 0x0FFFFFFF != int(expected, 16):
            fail("%s: BIST_FAIL read 0x%s, expected 0x%s" % (log, word, expected))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/bench_records")
    parser.add_argument("--objects", help="folder for the Verilator builds (default OUT/obj)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--dirty", action="store_true", help="record a run on uncommitted sources")
    arguments = parser.parse_args()

    commit = git(["rev-parse", "--short", "HEAD"])
    changed = git(["status", "--porcelain", "--"] + SOURCES)
    if changed and not arguments.dirty:
        fail("uncommitted changes under %s:\n%s" % (" ".join(SOURCES), changed))
    state = "with uncommitted changes" if changed else "clean"

    os.makedirs(arguments.out, exist_ok=True)
    objects = arguments.objects or os.path.join(arguments.out, "obj")
    os.makedirs(objects, exist_ok=True)
    programs = {
        "isabelline_rtu_tb": build("top", "designs/isabelline_rtu.json", objects, arguments.jobs),
        "rtu_node_cache_tb": build("node_cache", "designs/rtu_node_cache.json", objects, arguments.jobs),
    }

    runs = [
        ("bist", "isabelline_rtu_tb", "+test=bist", True),
        ("bist_fault", "isabelline_rtu_tb", "+test=bist_fault +mem_fault=%s +bist_expect=%s" % (FAULT, FAULT_WORD),
         True),
        ("bist_fault_all", "isabelline_rtu_tb", "+test=bist_fault +mem_fault=dut. +bist_expect=0fffffff", True),
        ("bist_fault_wrong_mask", "isabelline_rtu_tb",
         "+test=bist_fault +mem_fault=%s +bist_expect=%s" % (FAULT, WRONG_WORD), False),
        ("hit_latency", "rtu_node_cache_tb", "+test=latency", True),
        ("backtrack", "isabelline_rtu_tb", "+test=backtrack", True),
    ]
    record = ["commit %s, sources %s" % (commit, state)]
    texts = {}
    for name, bench, plusargs, should_pass in runs:
        log = os.path.join(arguments.out, name + ".log")
        status, text = simulate(programs[bench], plusargs, log)
        passed, failed = verdict(status, text)
        if status is None:
            fail("%s: no end within %d s, see %s" % (name, RUN_SECONDS, log))
        if should_pass and not passed:
            fail("%s: the run did not pass, see %s" % (name, log))
        if not should_pass and not failed:
            fail("%s: the run was expected to fail, see %s" % (name, log))
        texts[name] = (text, log)
        verdict_line = lines(text, r"^BENCH (PASS|FAIL)$")
        record.append("")
        record.append("%s: %s %s %s" % (name, bench, plusargs, PERIOD))
        record += lines(text, r"^(FIGURE |bist|backtrack|misses |miss: )") + verdict_line

    # figures against the targets
    text, log = texts["bist"]
    bist_cycles = figure("bist_cycles", text, log)
    bist_words(text, log, "00000000", 1)
    if bist_cycles > BIST_CYCLES_MAX:
        fail("the BIST took %d cycles, more than %d" % (bist_cycles, BIST_CYCLES_MAX))

    text, log = texts["bist_fault"]
    bist_words(text, log, FAULT_WORD, 2)
    text, log = texts["bist_fault_all"]
    bist_words(text, log, "0fffffff", 2)
    text, log = texts["bist_fault_wrong_mask"]
    if not re.search(r"^miss: BIST_FAIL with a fault in %s reads 0x%s, expected 0x%s" % (FAULT, FAULT_WORD, WRONG_WORD),
                     text, re.M):
        fail("%s: the wrong mask did not fail on the BIST_FAIL check" % log)

    text, log = texts["hit_latency"]
    latency = figure("hit_latency_cycles", text, log)
    if latency > HIT_LATENCY_MAX:
        fail("the uncontended hit took %d cycles, more than %d" % (latency, HIT_LATENCY_MAX))

    text, log = texts["backtrack"]
    level = figure("backtrack_level_cycles", text, log)
    if len(lines(text, r"^backtrack: copy \d, ")) != 4:
        fail("%s: the four copies' cycles are not all printed" % log)

    summary = "BIST %d cycles, fault in %s read as 0x%s alone, hit latency %d cycles, one level of backtracking %d cycles" % (
        bist_cycles, FAULT, FAULT_WORD, latency, level)
    record += ["", summary]
    with open(os.path.join(arguments.out, "records.txt"), "w") as file:
        file.write("\n".join(record) + "\n")
    print("\n".join(record))
    print("CHECK PASS: %s, on commit %s (%s)" % (summary, commit, state))


if __name__ == "__main__":
    main()
