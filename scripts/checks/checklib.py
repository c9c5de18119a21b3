"""Common pieces of the project's own checks: results, tool runs and parsing."""

import os
import re
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "fsync"
SCRATCH = ROOT / "build" / "checks"
THREADS = int(os.environ.get("CHECK_THREADS", "3"))


class CheckError(Exception):
    """The check could not be carried out, which counts as a failure."""


def finish(name, passed, text):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def guard(name, main):
    """Run a check's main; anything it did not foresee is a failure with its own line."""
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(name, f"could not run: {type(error).__name__}: {error}")


def fail(name, text):
    finish(name, False, text)


def scratch(name):
    folder = SCRATCH / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def run(command, log, timeout, cwd=ROOT, env=None):
    """Run a tool with a time limit, keep its output in log and return it."""
    full_env = dict(os.environ)
    full_env["TMPDIR"] = "/tmp"
    if env:
        full_env.update(env)
    # The tool gets its own process group, so a time-out also ends what it started
    try:
        process = subprocess.Popen(command, cwd=cwd, env=full_env, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
    except OSError as error:
        raise CheckError(f"can't start {command[0]}: {error}")
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        Path(log).write_text(output or "")
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, log {log}")
    Path(log).write_text(output)
    if process.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {process.returncode}, log {log}")
    return output


def openroad(script, log, timeout, arguments=(), python=False, env=None):
    command = ["openroad", "-exit", "-no_init", "-threads", str(THREADS)]
    if python:
        command += ["-python", str(script)]
        if arguments:
            command += ["--", *map(str, arguments)]
    else:
        command += [str(script)]
    output = run(command, log, timeout, env=env)
    if re.search(r"^\[ERROR ", output, re.MULTILINE):
        raise CheckError(f"openroad reported an error, log {log}")
    return output


def results(output, prefix="RESULT"):
    """Key and value pairs from lines 'RESULT key value ...' of a tool run."""
    found = {}
    for line in output.splitlines():
        if line.startswith(prefix + " "):
            parts = line.split(None, 2)
            if len(parts) < 3:
                raise CheckError(f"unparsed line: {line}")
            found[parts[1]] = parts[2]
    return found


def number(values, key):
    if key not in values:
        raise CheckError(f"no {key} in the tool's output")
    try:
        return float(values[key].split()[0])
    except ValueError:
        raise CheckError(f"unparsed value of {key}: {values[key]}")


def tcl_settings(path):
    """Plain 'set name value' lines of a Tcl settings file."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def flow_settings():
    """Every setting of the flow, from flow/settings/*.tcl (or a single flow/settings.tcl)."""
    files = sorted((ROOT / "flow" / "settings").glob("*.tcl"))
    if not files and (ROOT / "flow" / "settings.tcl").exists():
        files = [ROOT / "flow" / "settings.tcl"]
    if not files:
        raise CheckError("no flow settings (flow/settings/*.tcl)")
    settings = {}
    for path in files:
        settings.update(tcl_settings(path))
    return settings


def latest(*names):
    """The first of the flow's databases that exists, newest stage first."""
    for name in names:
        path = BUILD / name
        if path.exists():
            return path
    return None


def db_figures(database, folder, wires=False, timeout=900):
    """Figures of a database from db_figures.tcl."""
    if database is None or not Path(database).exists():
        raise CheckError(f"no database {database}")
    env = {"CHECK_DB": str(database)}
    if wires:
        env["CHECK_WIRES"] = "1"
    log = Path(folder) / f"{Path(database).stem}_figures.log"
    output = openroad(Path(__file__).resolve().parent / "db_figures.tcl", log, timeout, env=env)
    return results(output)


def damaged_copy(database, folder, name, edit):
    """A copy of a database after the Tcl lines in edit, which run with $block set."""
    if database is None or not Path(database).exists():
        raise CheckError(f"no database {database} to damage")
    copy = Path(folder) / f"{name}.odb"
    script = Path(folder) / f"{name}.tcl"
    script.write_text(f"read_db {database}\nset block [ord::get_db_block]\n{edit}\nwrite_db {copy}\n")
    openroad(script, Path(folder) / f"{name}.log", timeout=600)
    return copy
