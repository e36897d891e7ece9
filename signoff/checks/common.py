"""Shared by the project's own sign-off checks."""

import os
import pathlib
import shlex
import subprocess
import sys
import tomllib
import traceback

ROOT = pathlib.Path(__file__).resolve().parents[2]
# The sign-off configuration, relative to the project root. SIGNOFF_CONFIG can name
# another, such as a speed grade's.
CONFIG = ROOT / (os.environ.get("SIGNOFF_CONFIG") or "signoff/okenite.toml")

# Exit codes: a missed limit and a check that could not run both fail, but the fault
# cases must fail on the limit, so the two are kept apart.
PASSED, MISSED, CANNOT_RUN = 0, 1, 2

# Each sign-off corner and the SRAM Liberty that stands for it. The SRAMs are characterized
# at -55 C, not at the cells' -40 C.
SRAM_CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}
CORNERS = list(SRAM_CORNERS)
LEF_FILES = ["sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70"]


def _configuration():
    with open(CONFIG, "rb") as stream:
        return tomllib.load(stream)


# The sign-off variables: each [vars] entry of the configuration, or SIGNOFF_VAR_NAME
# from the environment, as signoff run -D NAME=VALUE gives it.
VARIABLES = {name: os.environ.get(f"SIGNOFF_VAR_{name.upper()}") or value
             for name, value in _configuration().get("vars", {}).items()}


def expand(text):
    """A configuration string with the sign-off variables and $FLOW_HOME or $PDK_ROOT filled in."""
    for name, value in sorted(VARIABLES.items(), key=lambda item: -len(item[0])):
        text = text.replace("${" + name + "}", value).replace("$" + name, value)
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if "$" + name in text:
            text = text.replace("$" + name, environment(name))
    return text


NAME = expand(_configuration().get("name", CONFIG.stem))
# Another configuration's timer logs go to a folder of their own, so that both grades can
# be checked in one work tree.
GRADE = "" if CONFIG == ROOT / "signoff/okenite.toml" else CONFIG.stem
BUILD = ROOT / "build/checks" / GRADE / VARIABLES.get("cells", "")
SIGNOFF_OUTPUT = ROOT / "build/signoff" / NAME


class CannotRun(Exception):
    pass


def environment(name):
    value = os.environ.get(name)
    if not value:
        raise CannotRun(f"the environment variable {name} is not set")
    return value


def platform():
    return pathlib.Path(environment("FLOW_HOME")) / "platforms/ihp-sg13g2"


def srams():
    """The SRAM masters that the sign-off configuration names under [[macro]], in its order."""
    names = [macro["name"] for macro in configuration().get("macro", [])]
    if not names:
        raise CannotRun(f"{shown(CONFIG)} names no SRAM under [[macro]]")
    return names


def lef_paths():
    return [existing(platform() / "lef" / f"{name}.lef") for name in LEF_FILES + srams()]


def sram_liberty_paths(corner):
    if corner not in SRAM_CORNERS:
        raise CannotRun(f"no SRAM Liberty stands for the corner {corner}")
    return [existing(platform() / "lib" / f"{name}_{SRAM_CORNERS[corner]}.lib") for name in srams()]


def liberty_paths(corner):
    """The cell and pad Liberty that the sign-off configuration gives a corner, then each SRAM's."""
    libraries = []
    for path in [CONFIG, *included()]:
        with open(ROOT / path, "rb") as stream:
            for entry in tomllib.load(stream).get("corner", []):
                if entry.get("name") == corner:
                    libraries += [pathlib.Path(expand(lib)) for lib in entry.get("lib", []) + entry.get("extra_lib", [])]
    if not libraries:
        raise CannotRun(f"the sign-off configuration gives the corner {corner} no Liberty")
    return [existing(path) for path in libraries] + sram_liberty_paths(corner)


def included():
    named = _configuration().get("include", [])
    return [expand(path) for path in ([named] if isinstance(named, str) else named)]


def configuration():
    return _configuration()


def final_file(key):
    """A file named under [files] of the sign-off configuration, or None."""
    named = configuration().get("files", {}).get(key)
    return ROOT / expand(named) if named else None


def modes():
    """Each mode of the sign-off configuration with its SDC files."""
    return {mode["name"]: [ROOT / sdc for sdc in mode["sdc"]] for mode in configuration()["mode"]}


def existing(path):
    if path is None:
        raise CannotRun("no file given, and the sign-off configuration names none")
    path = pathlib.Path(path)
    if not path.is_file():
        raise CannotRun(f"{shown(path)} does not exist")
    return path


def shown(path):
    path = pathlib.Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def folder(name):
    path = BUILD / name
    path.mkdir(parents=True, exist_ok=True)
    return path


def tool(variable, given):
    """A tool's command line: the argument, else the environment variable that make exports."""
    command = given or os.environ.get(variable)
    if not command:
        raise CannotRun(f"no command for {variable}: give it as an argument or in the environment")
    return shlex.split(command)


def run(command, log, seconds, environment=None, cwd=ROOT):
    """Run a tool with a time limit and keep its output in log. Returns the output."""
    try:
        done = subprocess.run(command, cwd=cwd, env={**os.environ, **(environment or {})}, timeout=seconds,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {seconds} s; see {shown(log)}")
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    pathlib.Path(log).write_text(done.stdout)
    if done.returncode != 0:
        raise CannotRun(f"{command[0]} ended with exit code {done.returncode}; see {shown(log)}")
    return done.stdout


def main(name, check):
    """Run check(), which returns (passed, text), and end with one result line."""
    try:
        passed, text = check()
    except CannotRun as error:
        print(f"{name}: FAIL, cannot run: {error}")
        sys.exit(CANNOT_RUN)
    except Exception:
        traceback.print_exc()
        print(f"{name}: FAIL, cannot run: the script stopped on an error")
        sys.exit(CANNOT_RUN)
    print(f"{name}: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(PASSED if passed else MISSED)
