"""Shared parts of the tests that run one script of scripts/ on made-up inputs, good and bad."""

import subprocess
import sys


class ScriptTest:
    """Runs one script, keeps the failures of the test and prints its verdict."""

    def __init__(self, name, script, tail=()):
        self.name = name
        self.script = script
        self.tail = [str(word) for word in tail]
        self.failures = []

    def run(self, *arguments):
        """The script with these arguments and the test's fixed ones after them."""
        return subprocess.run([sys.executable, self.script, *map(str, arguments), *self.tail],
                              capture_output=True, text=True)

    def fail(self, text):
        self.failures.append(text)

    def must_fail(self, label, result, message):
        """A bad input: the script must exit non-zero and say why."""
        if result.returncode == 0 or message not in result.stdout + result.stderr:
            self.fail(f"{label}: exit {result.returncode}, expected a failure with '{message}'\n"
                      f"{result.stdout}{result.stderr}")

    def finish(self, passed):
        """Exit non-zero with every failure, or print the passing line."""
        if self.failures:
            print("\n".join(f"{self.name}: FAIL {failure}" for failure in self.failures))
            sys.exit(1)
        print(f"{self.name}: {passed}")
