"""Common steps of the project's own checks"""

import os
import shutil
import subprocess
import sys
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]


class Verdict:
    """Items of one check, printed as they are judged"""

    def __init__(self, name):
        self.name = name
        self.items = []
        self.start = time.time()

    def say(self, text):
        sys.stdout.write(f"{self.name}: {text}\n")
        sys.stdout.flush()

    def item(self, name, passed, detail):
        self.items.append((name, bool(passed), detail))
        sys.stdout.write(f"{'PASS' if passed else 'FAIL'} {name}: {detail}\n")
        sys.stdout.flush()
        return bool(passed)

    def need_file(self, path, what="input"):
        if os.path.isfile(path) and os.access(path, os.R_OK):
            return True
        return self.item(f"{what}/{os.path.basename(path)}", False, f"missing {path}")

    def need_tool(self, command):
        if shutil.which(command):
            return True
        return self.item(f"tool/{command}", False, f"{command} is not on PATH")

    def finish(self):
        failed = [name for name, passed, _ in self.items if not passed]
        if not self.items:
            failed = ["nothing judged"]
        seconds = time.time() - self.start
        word = "FAIL" if failed else "PASS"
        print(f"{self.name}: {word}, {len(self.items) - len(failed)} of {len(self.items)} items passed in {seconds:.0f} s", flush=True)
        sys.exit(1 if failed else 0)


def run_tool(verdict, label, command, log, env=None, timeout=1800):
    """Run one tool session with its output in log; the lines it printed, or None if it failed"""
    os.makedirs(os.path.dirname(log), exist_ok=True)
    merged = dict(os.environ, TMPDIR="/tmp", **(env or {}))
    verdict.say(f"{label}: {' '.join(command)} (log {os.path.relpath(log, ROOT)})")
    begun = time.time()
    with open(log, "w") as stream:
        try:
            process = subprocess.run(command, cwd=ROOT, env=merged, stdout=stream, stderr=subprocess.STDOUT,
                                     timeout=timeout)
        except subprocess.TimeoutExpired:
            verdict.item(f"session/{label}", False, f"timed out after {timeout} s")
            return None
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    errors = [line for line in lines if line.startswith("Error") or "[ERROR" in line]
    if process.returncode != 0 or errors:
        reason = errors[0] if errors else (lines[-1] if lines else "no output")
        verdict.item(f"session/{label}", False, f"exit {process.returncode}: {reason}")
        return None
    verdict.say(f"{label}: finished in {time.time() - begun:.0f} s")
    return lines


def main(body):
    """Run a check's body; a crash fails the check"""
    try:
        body()
    except SystemExit:
        raise
    except BaseException:
        traceback.print_exc()
        print("FAIL crash: the check stopped on an exception", flush=True)
        sys.exit(2)
