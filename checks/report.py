"""One line an item, PASS or FAIL, and an exit status for make."""

import sys


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = 0
        self.items = 0

    def item(self, passed, text):
        self.items += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {text}", flush=True)

    def info(self, text):
        print(f"      {text}", flush=True)

    def finish(self):
        if self.items == 0:
            self.item(False, "nothing was checked")
        verdict = "PASS" if self.failures == 0 else f"FAIL ({self.failures} of {self.items} items)"
        print(f"{self.name}: {verdict}", flush=True)
        return 0 if self.failures == 0 else 1


def run(name, body):
    """Run a check body with a Report; a crash is a failure, never a pass."""
    report = Report(name)
    try:
        body(report)
    except Exception as error:  # noqa: BLE001 - any crash must fail the check
        report.item(False, f"could not complete: {type(error).__name__}: {error}")
    sys.exit(report.finish())
