"""Run the netlist testbench under a wall-clock limit and report its speed."""

import argparse
import re
import subprocess
import sys
import threading
import time

ENGINE_HZ = 90.0e6
SIMULATED = re.compile(r"^simulated ([\d.]+) ms")
RESULT = re.compile(r"^netlist: (\d+) passed, (\d+) failed")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timeout", type=float, required=True, help="seconds")
    parser.add_argument("--log", required=True)
    parser.add_argument("--stamp", action="store_true", help="start every line with the wall-clock seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args(argv)

    simulated_ms = None
    result = None
    start = time.monotonic()
    with open(args.log, "w") as log:
        process = subprocess.Popen(args.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace")

        # The watchdog kills a run that goes quiet as well as a slow one
        expired = threading.Event()

        def expire():
            expired.set()
            process.kill()

        watchdog = threading.Timer(args.timeout, expire)
        watchdog.start()
        for line in process.stdout:
            shown = f"{time.monotonic() - start:7.0f} s  {line}" if args.stamp else line
            log.write(shown)
            log.flush()
            sys.stdout.write(shown)
            match = SIMULATED.match(line)
            if match:
                simulated_ms = float(match.group(1))
            match = RESULT.match(line)
            if match:
                result = (int(match.group(1)), int(match.group(2)))
        status = process.wait()
        watchdog.cancel()
        timed_out = expired.is_set()
        seconds = time.monotonic() - start

        # A run that ended early or without its result line is a failure
        problems = []
        if timed_out:
            problems.append(f"time-out after {seconds:.0f} s")
        if status != 0 and not timed_out:
            problems.append(f"simulator exit status {status}")
        if result is None:
            problems.append("no result line")
        lines = [f"netlist run: {problem}" for problem in problems]
        if simulated_ms is not None:
            lines.append(f"netlist speed: {simulated_ms:.3f} ms simulated in {seconds:.0f} s, "
                         f"{1000.0 * simulated_ms / seconds:.2f} us a second, "
                         f"{simulated_ms * 1.0e-3 * ENGINE_HZ / seconds:.0f} engine cycles a second")
        passed, failed = result if result else (0, 0)
        if problems:
            failed = max(failed, 1)
        lines.append(f"netlist: {passed} passed, {failed} failed")
        for line in lines:
            log.write(line + "\n")
            print(line)
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
