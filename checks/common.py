import os
import shutil
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks"
FLOW = ROOT / "build" / "flow"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


class CannotRun(Exception):
    pass


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def require(path, what):
    path = Path(path)
    if not path.exists():
        raise CannotRun(f"{what} {path} does not exist")
    return path


def run(command, log, timeout, cwd=None, env=None):
    if shutil.which(command[0]) is None:
        raise CannotRun(f"{command[0]} is not installed")
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-5:]
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}: " + " | ".join(tail))
    return log.read_text(errors="replace")


def main(body):
    """Run a check body that returns its faults. A check that cannot run fails."""
    try:
        faults = body()
    except CannotRun as error:
        print(f"cannot run: {error}")
        print("CHECK FAIL")
        sys.exit(2)
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("CHECK FAIL")
        sys.exit(2)
    for fault in faults:
        print(f"FAULT: {fault}")
    print("CHECK FAIL" if faults else "CHECK PASS")
    sys.exit(1 if faults else 0)
