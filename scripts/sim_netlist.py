# ============================================================================
# sim_netlist.py : netlist reading, test edits and simulator runs
# ============================================================================

import os
import re
import shlex
import signal
import subprocess
import sys

# Exit codes shared by the checks: 1 for a fault found, 2 for a check that
# could not run. Both fail the make target.
FOUND = 1
CANNOT_RUN = 2

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", re.M)


class CheckError(Exception):
    """The check cannot run on these inputs."""


def plain(name):
    return name.replace("\\", "").strip()


def give_up(tag, message):
    print(f"{tag}: cannot run: {message}")
    sys.exit(CANNOT_RUN)


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"no {what} at {path or '(unset)'}")
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not text.strip():
        raise CheckError(f"{what} {path} is empty")
    return text


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top="sfu"):
        self.path = path
        self.text = read_text(path, "netlist")
        if not re.search(rf"^\s*module\s+{top}\b", self.text, re.M):
            raise CheckError(f"{path} holds no module {top}")
        self._instances = None

    def instances(self):
        """(cell, name, {pin: net}) of every cell instance, names without escapes."""
        if self._instances is None:
            self._instances = []
            for match in STATEMENT.finditer(self.text):
                cell, name, body = match.groups()
                if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                    continue
                pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
                self._instances.append((cell, plain(name), pins))
        return self._instances

    def assigns(self):
        return {plain(left): plain(right) for left, right in ASSIGN.findall(self.text)}

    def cells_of(self, pattern):
        expression = re.compile(pattern)
        return [entry for entry in self.instances() if expression.match(entry[0])]

    def apply_edits(self, case_path):
        """Applies 'tie INSTANCE PIN 0|1|x' lines of a test case."""
        text = read_text(case_path, "test case")
        edits = 0
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 4 or words[0] != "tie" or words[3] not in ("0", "1", "x"):
                raise CheckError(f"{case_path}:{number}: cannot read '{line}'")
            _, instance, pin, value = words
            self.text = self._tie(instance, pin, value, f"{case_path}:{number}")
            edits += 1
        if edits == 0:
            raise CheckError(f"{case_path} holds no edit")
        self._instances = None
        return edits

    def _tie(self, instance, pin, value, where):
        for match in STATEMENT.finditer(self.text):
            if plain(match.group(2)) != instance:
                continue
            body = match.group(3)
            changed, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+|[^()\s]*)\s*\)", f".{pin}(1'b{value})", body)
            if count != 1:
                raise CheckError(f"{where}: {instance} has no single-bit pin {pin}")
            start, end = match.span(3)
            return self.text[:start] + changed + self.text[end:]
        raise CheckError(f"{where}: no instance {instance} in {self.path}")

    def write(self, path):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(self.text)


# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
def simulate(top, files, plusargs, log_path, timeout):
    """Runs the simulator command of NL_SIMULATOR; returns (exit code, output)."""
    template = os.environ.get("NL_SIMULATOR", "")
    if "{top}" not in template or "{files}" not in template:
        raise CheckError("NL_SIMULATOR is unset or lacks {top} and {files}")
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"no simulation source {path}")
    command = []
    for word in shlex.split(template):
        if word == "{files}":
            command += files
        elif word == "{plusargs}":
            command += plusargs
        else:
            command.append(word.replace("{top}", top))
    if "{plusargs}" not in template:
        command += plusargs
    os.makedirs(os.path.dirname(os.path.abspath(log_path)), exist_ok=True)
    with open(log_path + ".cmd", "w") as handle:
        handle.write(shlex.join(command) + "\n")
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", start_new_session=True)
    except OSError as error:
        raise CheckError(f"simulator did not start: {error}")
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        with open(log_path, "w") as handle:
            handle.write(output)
        raise CheckError(f"simulation of {top} timed out after {timeout} s (log {log_path})")
    with open(log_path, "w") as handle:
        handle.write(output)
    return process.returncode, output


def bench_verdict(top, status, output, log_path):
    """The bench's last verdict line, which must agree with the exit code."""
    verdicts = re.findall(r"^\s*(?:\S+:\s*)?NL (PASS|FAIL)\b.*$", output, re.M)
    if not verdicts:
        tail = "\n".join(output.strip().splitlines()[-15:])
        raise CheckError(f"{top} gave no verdict (exit {status}, log {log_path}):\n{tail}")
    passed = verdicts[-1] == "PASS" and status == 0
    if verdicts[-1] == "PASS" and status != 0:
        raise CheckError(f"{top} printed a pass but exited {status} (log {log_path})")
    return passed
