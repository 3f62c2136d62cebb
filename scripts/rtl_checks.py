import argparse
import json
import os
import signal
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def abort(check, message):
    # exit 2: the check could not run, which is not a verdict on the RTL
    print(f"{check}: ERROR {message}", flush=True)
    sys.exit(2)


def parser():
    result = argparse.ArgumentParser()
    result.add_argument("work")
    result.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
    return result


def read_design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


def sources(check, design, replacements, benches):
    files = [os.path.join(ROOT, name) for name in design["files"]]
    for entry in replacements:
        name, copy = entry.split("=", 1)
        target = os.path.join(ROOT, name)
        if target not in files:
            abort(check, f"{name} is not a design file")
        if not os.path.isfile(copy):
            abort(check, f"no file {copy}")
        files[files.index(target)] = os.path.abspath(copy)
        print(f"{check}: {name} replaced by {copy}")
    models = [os.path.join(ROOT, "macros", f"{macro}.sv") for macro in design["macros"]]
    result = files + models + [os.path.join(ROOT, "scripts/cell_models.v")]
    result += [os.path.join(ROOT, name) for name in benches]
    for source in result:
        if not os.path.isfile(source):
            abort(check, f"missing {source}")
    return result


def logged(command, log, cwd, timeout=None):
    # the command gets its own process group, so that a time-out or an interrupt also stops the make and the
    # compilers that verilator starts
    with open(log, "w") as handle:
        with subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                              start_new_session=True) as process:
            try:
                code = process.wait(timeout)
            except subprocess.TimeoutExpired:
                code = None
            finally:
                if process.returncode is None:
                    os.killpg(process.pid, signal.SIGKILL)
    with open(log) as handle:
        return code, handle.read()


def guarded(check, main):
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        # an unexpected error is no verdict either
        abort(check, f"{type(error).__name__}: {error}")
