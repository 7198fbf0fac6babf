#!/usr/bin/env python3

import argparse
import glob
import os
import shutil
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import zstd_model as model  # noqa: E402

SUITE_LIMIT = 1 << 20


def read_suite(path):
    values = []
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("//"):
                if line.startswith("// case "):
                    names.append((len(values), line[len("// case "):]))
                continue
            values.append(int(line, 16))
    return bytes(values), dict(names)


def records(data, names):
    position = 0
    while True:
        if position + 8 > len(data):
            raise ValueError("suite ends without the closing record")
        header = data[position:position + 8]
        input_length = int.from_bytes(header[0:2], "little")
        output_length = int.from_bytes(header[2:4], "little")
        if input_length == 0 and output_length == 0:
            if position + 8 != len(data):
                raise ValueError("bytes after the closing record")
            return
        name = names.get(position, f"at byte {position}")
        start = position + 8
        frame = data[start:start + input_length]
        output = data[start + input_length:start + input_length + output_length]
        if len(frame) != input_length or len(output) != output_length:
            raise ValueError(f"{name}: record runs past the end of the suite")
        yield name, header, frame, output
        position = start + input_length + output_length


def zstd_decode(frame):
    result = subprocess.run(["zstd", "-d", "-q", "-c"], input=frame, capture_output=True)
    return result.returncode, result.stdout


def check_suite(path, use_zstd):
    failures = []
    count = 0
    if os.path.getsize(path) >= SUITE_LIMIT:
        failures.append(f"{path}: file is 1 MiB or more")
    data, names = read_suite(path)
    for name, header, frame, output in records(data, names):
        count += 1
        expected_code = header[4]
        flags = header[5]
        if header[6] or header[7] or flags & ~1:
            failures.append(f"{name}: reserved record header bits set")
        if expected_code == 0 and len(output) != model.FRAME_BYTES:
            failures.append(f"{name}: good frame with {len(output)} output bytes")
        if expected_code != 0 and output:
            failures.append(f"{name}: failing frame with output bytes")

        code, decoded = model.decode(frame)
        if code != expected_code:
            failures.append(f"{name}: model gives error {code}, record expects {expected_code}")
        elif decoded != output:
            failures.append(f"{name}: model output differs from the record")

        if use_zstd and expected_code == 0:
            status, reference = zstd_decode(frame)
            if status != 0:
                failures.append(f"{name}: zstd -d rejects a good frame")
            elif reference != output:
                failures.append(f"{name}: zstd -d output differs from the record")
    return count, failures


def compare_fresh(folder):
    """Regenerates the suites and lists the files that differ from folder."""
    generator = os.path.join(os.path.dirname(os.path.abspath(__file__)), "frame_gen.py")
    with tempfile.TemporaryDirectory() as fresh:
        subprocess.run([sys.executable, generator, "--out", fresh], check=True, capture_output=True)
        differences = []
        for name in sorted(set(os.listdir(fresh)) | set(os.listdir(folder))):
            if not name.endswith(".hex"):
                continue
            paths = [os.path.join(fresh, name), os.path.join(folder, name)]
            if not all(os.path.exists(path) for path in paths):
                differences.append(f"{name}: present on one side only")
                continue
            with open(paths[0], "rb") as first, open(paths[1], "rb") as second:
                if first.read() != second.read():
                    differences.append(f"{name}: differs from a fresh generation")
    return differences


def main():
    parser = argparse.ArgumentParser(description="check the zstd_decoder test suites")
    parser.add_argument("suites", nargs="*", help="suite files (default: tests/cases/*.hex)")
    parser.add_argument("--no-zstd", action="store_true", help="skip the zstd -d cross-check")
    parser.add_argument("--fresh", action="store_true",
                        help="also check that tests/cases matches a fresh generation")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    paths = arguments.suites or sorted(glob.glob(os.path.join(root, "tests", "cases", "*.hex")))
    if not paths:
        print("no suites found", file=sys.stderr)
        return 1
    use_zstd = not arguments.no_zstd
    if use_zstd and shutil.which("zstd") is None:
        print("zstd command not found", file=sys.stderr)
        return 1

    total_failures = 0
    if arguments.fresh:
        for difference in compare_fresh(os.path.join(root, "tests", "cases")):
            print(f"FAIL {difference}")
            total_failures += 1
    for path in paths:
        try:
            count, failures = check_suite(path, use_zstd)
        except ValueError as error:
            count, failures = 0, [f"{path}: {error}"]
        for failure in failures:
            print(f"FAIL {os.path.basename(path)}: {failure}")
        status = "ok" if not failures else f"{len(failures)} failures"
        print(f"{os.path.basename(path)}: {count} records, {status}")
        total_failures += len(failures)
    return 1 if total_failures else 0


if __name__ == "__main__":
    sys.exit(main())
