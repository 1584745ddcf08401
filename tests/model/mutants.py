#!/usr/bin/env python3
"""Plant known faults in a copy of the model and check that the model tests catch each one."""

import shutil
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


@dataclass
class Mutant:
    name: str
    path: str
    old: str
    new: str
    tests: tuple


MUTANTS = [
    Mutant("luma tap offset", "model/scaler.py",
           "(LUMA_TAPS, 3)", "(LUMA_TAPS, 4)",
           ("test_impulse::test_horizontal_luma", "test_hand_cases::test_eight_pixels_one_phase")),
    Mutant("chroma tap offset", "model/scaler.py",
           "(CHROMA_TAPS, 2)", "(CHROMA_TAPS, 1)",
           ("test_impulse::test_horizontal_chroma", "test_hand_cases::test_chroma_six_taps")),
    Mutant("rounding constant", "model/scaler.py",
           "(total + 128) >> 8", "(total + 127) >> 8",
           ("test_hand_cases::test_rounding_boundaries",)),
    Mutant("output clamp removed", "model/scaler.py",
           "np.clip((total + 128) >> 8, 0, 255)", "((total + 128) >> 8) & 255",
           ("test_hand_cases::test_clamping",)),
    Mutant("Cb and Cr swapped", "model/stream.py",
           "return y, chroma[:, 0::2], chroma[:, 1::2]", "return y, chroma[:, 1::2], chroma[:, 0::2]",
           ("test_chroma_siting::test_even_columns_carry_cb_and_odd_cr",)),
    Mutant("odd column chroma position", "model/scaler.py",
           "even_columns = 2 * np.arange((out_n + 1) // 2)",
           "even_columns = 2 * np.arange((out_n + 1) // 2) + 1",
           ("test_chroma_siting::test_chroma_position",)),
    Mutant("logical chroma shift", "model/scaler.py",
           "pos = wrap(int(init) + even_columns * int(step), 32) >> 1",
           "pos = (wrap(int(init) + even_columns * int(step), 32) & 0xFFFFFFFF) >> 1",
           ("test_chroma_siting::test_negative_position_shifts_arithmetically",)),
    Mutant("horizontal edge clamp removed", "model/scaler.py",
           "x = np.clip(index - back + k, 0, width - 1)", "x = (index - back + k) % width",
           ("test_borders::test_left_and_right", "test_borders::test_far_outside_gives_the_edge_sample")),
    Mutant("vertical edge clamp removed", "model/scaler.py",
           "rows = np.clip(index - back + k, 0, height - 1)", "rows = (index - back + k) % height",
           ("test_borders::test_top_and_bottom",)),
    Mutant("phase bits", "model/scaler.py",
           "return pos >> 16, (pos >> 10) & 63", "return pos >> 16, (pos >> 9) & 63",
           ("test_impulse::test_horizontal_luma", "test_impulse::test_vertical")),
    Mutant("partial sum width", "model/scaler.py",
           "PARTIAL_BITS = 18", "PARTIAL_BITS = 19",
           ("test_hand_cases::test_partial_sum_wraps_at_18_bits",)),
    Mutant("wrong protection bit", "model/stream.py",
           "p1 = f ^ v", "p1 = f ^ h",
           ("test_timing_codes::test_encoding",)),
    Mutant("P0 not checked", "model/stream.py",
           "return (xy & 0x0F) == (xy_code(v, h, f) & 0x0F)",
           "return (xy & 0x0E) == (xy_code(v, h, f) & 0x0E)",
           ("test_timing_codes::test_single_bit_error_detected", "test_timing_codes::test_truth_table")),
    Mutant("window edge taken at the source edge", "model/scaler.py",
           "    y, cb, cr = split_planes(image[:, x0:x0 + cut])\n",
           "    y, cb, cr = split_planes(image)\n    h_init += x0 << 16\n",
           ("test_crop::test_luma_outside_window_is_not_read", "test_crop::test_luma_edge_sample_replicated",
            "test_crop::test_chroma_outside_window_is_not_read", "test_crop::test_chroma_edge_pair_replicated")),
    Mutant("window right edge at the source edge", "model/scaler.py",
           "split_planes(image[:, x0:x0 + cut])", "split_planes(image[:, x0:])",
           ("test_crop::test_luma_outside_window_is_not_read", "test_crop::test_chroma_edge_pair_replicated")),
    Mutant("header cycles", "model/schedule.py",
           "HEADER_CYCLES = 3", "HEADER_CYCLES = 2",
           ("test_schedule::test_kept_frame_cycles",)),
    Mutant("frame bound without its line of margin", "model/regset.py",
           "margin = chset.frame_lines - chset.start_delay - 1", "margin = chset.frame_lines - chset.start_delay",
           ("test_frame_length::test_bound_edges", "test_frame_length::test_product_form_matches_division")),
    Mutant("frame bound at nominal clocks", "model/regset.py",
           "> chset.frame_period * margin * 99985", "> chset.frame_period * margin * 100000",
           ("test_frame_length::test_bound_edges", "test_frame_length::test_product_form_matches_division")),
]


def make_tree(base):
    shutil.copytree(ROOT / "model", base / "model", ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copytree(ROOT / "tests" / "model", base / "tests" / "model",
                    ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copytree(ROOT / "tests" / "cases" / "short", base / "tests" / "cases" / "short")


def run_tests(tree):
    """Run pytest on the copy and return the failing tests as module::function names."""
    report = tree / "junit.xml"
    report.unlink(missing_ok=True)

    # python -m puts the working directory first on sys.path, so the copy is what gets imported
    where = subprocess.run([sys.executable, "-c", "import model; print(model.__file__)"],
                           cwd=tree, capture_output=True, text=True)
    if where.returncode or not Path(where.stdout.strip()).is_relative_to(tree):
        raise RuntimeError(f"model copy not imported: {where.stdout.strip()} {where.stderr.strip()}")

    done = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
                           f"--junitxml={report}", "tests/model"],
                          cwd=tree, capture_output=True, text=True, timeout=600)
    if done.returncode not in (0, 1) or not report.exists():
        raise RuntimeError(f"pytest could not run (exit {done.returncode}):\n{done.stdout[-2000:]}{done.stderr[-2000:]}")

    failed = set()
    total = 0
    for case in ElementTree.parse(report).iter("testcase"):
        total += 1
        if case.find("failure") is not None or case.find("error") is not None:
            module = case.get("classname", "").rsplit(".", 1)[-1]
            failed.add(f"{module}::{case.get('name', '').split('[')[0]}")
    if total == 0:
        raise RuntimeError("pytest collected no tests")
    if done.returncode == 1 and not failed:
        raise RuntimeError("pytest failed but reported no failing test")
    return failed, total


def main():
    ok = True
    with tempfile.TemporaryDirectory(prefix="scl-mutants-") as scratch:
        tree = Path(scratch)
        make_tree(tree)

        failed, total = run_tests(tree)
        if failed:
            print(f"unchanged model fails {len(failed)} tests: {sorted(failed)}")
            return 1
        print(f"unchanged model: {total} tests pass")

        for mutant in MUTANTS:
            target = tree / mutant.path
            original = target.read_text()
            if original.count(mutant.old) != 1:
                print(f"FAIL  {mutant.name}: '{mutant.old}' found {original.count(mutant.old)} times in {mutant.path}")
                ok = False
                continue
            target.write_text(original.replace(mutant.old, mutant.new))
            try:
                failed, _ = run_tests(tree)
            finally:
                target.write_text(original)

            caught = sorted(set(mutant.tests) & failed)
            others = len(failed) - len(caught)
            if caught:
                print(f"ok    {mutant.name}: caught by {', '.join(caught)} (+{others} other failing tests)")
            else:
                print(f"FAIL  {mutant.name}: none of {', '.join(mutant.tests)} failed ({len(failed)} others did)")
                ok = False

    print("every mutant caught" if ok else "some mutants were not caught")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, subprocess.TimeoutExpired, OSError) as problem:
        print(f"FAIL  {problem}")
        sys.exit(1)
