#!/usr/bin/env python3
"""The testbench on the kept sources of the earlier releases, each with the suites it was signed off with.

    release_bench.py run OUT RELEASE=LIST ...
        runs every testbench run of design.json on each release's source list, with the suites that
        scripts/release_suites.py writes for the release, and fails unless every run passes
    release_bench.py samples OUT RELEASE=LIST ...
        writes each one-line fault of tests/release_bench/faults.txt into a copy of its file, runs the
        release's testbench runs with the copy, and fails unless each fault makes at least one run fail

The simulator's command, up to the name of the top level, is taken from the environment as SIMULATE_TOP.
Release 1.1 reads the identifier 0x5A440100, which release 1.2 changed to 0x5A440101: its bench is a copy
of the testbench with that one value changed. Every other release runs the testbench as it stands.
"""
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FAULTS = os.path.join(ROOT, "tests", "release_bench", "faults.txt")
ID_LINE = "localparam logic [31:0] ID_VALUE = 32'h5A44_0101;"
RELEASE_ID = {"1.1": "localparam logic [31:0] ID_VALUE = 32'h5A44_0100;"}
JOBS = 3


class BenchError(Exception):
    pass


def design():
    with open(os.path.join(ROOT, "design.json")) as f:
        return json.load(f)


def cell_models():
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    names = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
             "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
    models = [os.path.join(cells, name) for name in names]
    for model in models:
        if not os.path.isfile(model):
            raise BenchError(f"no cell model {model}")
    return models


def bench_files(release, folder):
    """The bench's files for a release; release 1.1's testbench is a copy with its own identifier."""
    files = list(design()["bench"]["files"])
    if release not in RELEASE_ID:
        return files
    testbench = [name for name in files if name.endswith("zstd_decoder_tb.sv")]
    if len(testbench) != 1:
        raise BenchError("no single zstd_decoder_tb.sv among the bench's files")
    with open(os.path.join(ROOT, testbench[0])) as f:
        lines = f.read().split("\n")
    hits = [k for k, line in enumerate(lines) if line.strip() == ID_LINE]
    if len(hits) != 1:
        raise BenchError(f"the testbench has {len(hits)} lines '{ID_LINE}', expected 1")
    lines[hits[0]] = lines[hits[0]].replace(ID_LINE, RELEASE_ID[release])
    copy = os.path.join(folder, "zstd_decoder_tb.sv")
    with open(copy, "w") as f:
        f.write("\n".join(lines))
    return [name for name in files if name != testbench[0]] + [copy]


def sources(listing, substitute=None):
    with open(listing) as f:
        files = [line.strip() for line in f if line.strip()]
    if not files:
        raise BenchError(f"{listing} is empty")
    if substitute:
        original, copy = substitute
        if files.count(original) != 1:
            raise BenchError(f"{original} is not in {listing}")
        files = [copy if name == original else name for name in files]
    return files


def prepare(release, folder):
    """Writes the release's suites and bench into folder."""
    os.makedirs(folder, exist_ok=True)
    cases = os.path.join(folder, "cases")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "release_suites.py"), "write",
                             release, cases], capture_output=True, text=True)
    if result.returncode != 0:
        raise BenchError(result.stderr.strip() or f"release_suites.py write {release} failed")
    return cases, bench_files(release, folder)


def one_run(command, log):
    """Runs one bench run; its verdict is 'pass', 'fail' (the bench reported a failure) or 'no verdict'."""
    with open(log, "w") as out:
        status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode
    with open(log, errors="replace") as f:
        lines = [line.rstrip("\n") for line in f]
    reported = any(line.startswith("BENCH FAIL") for line in lines)
    last = [line for line in lines if line.strip()][-1:] or [""]
    if reported:
        return "fail"
    if status == 0 and last[0] == "BENCH PASS":
        return "pass"
    return "no verdict"


def runs(release, listing, folder, substitute=None):
    """Every bench run of design.json on one release; returns [(run, verdict, log)]."""
    simulate = shlex.split(os.environ.get("SIMULATE_TOP", ""))
    if not simulate:
        raise BenchError("no simulator command in SIMULATE_TOP")
    cases, bench = prepare(release, folder)
    files = sources(listing, substitute)
    top = design()["bench"]["top"]
    timescale = design()["bench"]["timescale"]
    period = design()["clocks"][0]["period_ns"]
    jobs = []
    for run in design()["bench"]["plusargs"]:
        name = re.sub(r"[^A-Za-z0-9,_-]", "_", run.replace("+", "").replace(" ", "_").replace("=", "-"))
        command = (simulate + [top, "--timescale", timescale] + cell_models() + files + bench
                   + run.split() + [f"+cases_dir={cases}", f"+period_ns={period}"])
        jobs.append((run, command, os.path.join(folder, name + ".log")))
    with concurrent.futures.ThreadPoolExecutor(JOBS) as pool:
        verdicts = list(pool.map(lambda job: one_run(job[1], job[2]), jobs))
    return [(run, verdict, log) for (run, _, log), verdict in zip(jobs, verdicts)]


def releases(arguments):
    pairs = []
    for argument in arguments:
        if "=" not in argument:
            raise BenchError(f"expected RELEASE=LIST, got {argument}")
        release, listing = argument.split("=", 1)
        if not os.path.isfile(listing):
            raise BenchError(f"no source list {listing}")
        pairs.append((release, listing))
    if not pairs:
        raise BenchError("no release given")
    return pairs


def run_all(out, pairs):
    failed = 0
    for release, listing in pairs:
        results = runs(release, listing, os.path.join(out, release))
        bad = [(run, verdict, log) for run, verdict, log in results if verdict != "pass"]
        print(f"release {release} ({os.path.basename(listing)}): {len(results) - len(bad)} of {len(results)} runs pass")
        for run, verdict, log in bad:
            print(f"  {verdict}: {run} (log {os.path.relpath(log, ROOT)})")
        failed += len(bad)
    print(f"release bench: {'PASS' if failed == 0 else 'FAIL'}, {failed} runs not passed")
    return 0 if failed == 0 else 1


def faults():
    rows = []
    with open(FAULTS) as f:
        for number, line in enumerate(f, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("|")]
            if len(fields) != 5 or not fields[2].isdigit():
                raise BenchError(f"unparsed line {number} of {os.path.relpath(FAULTS, ROOT)}")
            rows.append((fields[0], fields[1], int(fields[2]), fields[3], fields[4]))
    if not rows:
        raise BenchError(f"no faults in {os.path.relpath(FAULTS, ROOT)}")
    return rows


def run_samples(out, pairs):
    listings = dict(pairs)
    missed = 0
    for index, (release, path, line, old, new) in enumerate(faults(), 1):
        if release not in listings:
            raise BenchError(f"fault {index}: no source list for release {release}")
        with open(os.path.join(ROOT, path)) as f:
            lines = f.read().split("\n")
        if line > len(lines) or lines[line - 1].count(old) != 1:
            raise BenchError(f"fault {index}: line {line} of {path} does not hold '{old}' once")
        lines[line - 1] = lines[line - 1].replace(old, new)
        folder = os.path.join(out, f"fault_{index}")
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as f:
            f.write("\n".join(lines))
        results = runs(release, listings[release], folder, (path, copy))
        failing = [run for run, verdict, _ in results if verdict == "fail"]
        silent = [run for run, verdict, _ in results if verdict == "no verdict"]
        caught = bool(failing) and not silent
        print(f"fault {index}, release {release}, {path} line {line}: '{old}' to '{new}': "
              f"{'caught' if caught else 'MISSED'}, {len(failing)} of {len(results)} runs fail"
              + (f", {len(silent)} runs without a verdict" if silent else ""))
        missed += 0 if caught else 1
    print(f"release bench samples: {'PASS' if missed == 0 else 'FAIL'}, {missed} faults not caught")
    return 0 if missed == 0 else 1


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("run", "samples"):
        print(__doc__, file=sys.stderr)
        return 2
    try:
        pairs = releases(sys.argv[3:])
        if sys.argv[1] == "run":
            return run_all(sys.argv[2], pairs)
        return run_samples(sys.argv[2], pairs)
    except (BenchError, OSError, KeyError, ValueError) as error:
        print(f"release bench: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
