import sys


class Verdict:
    """PASS, FAIL or OPEN lines for one own check; rows of the pending list under its prefix are open."""

    def __init__(self, prefix, pending=None):
        self.prefix = prefix
        self.failed = 0
        self.rows = {}
        self.used = set()
        if pending:
            for line in open(pending):
                fields = line.split(None, 1)
                if fields and not line.startswith("#") and fields[0].startswith(prefix + "/"):
                    self.rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""

    def check(self, name, ok, detail):
        key = f"{self.prefix}/{name}"
        if not ok and key in self.rows:
            self.used.add(key)
            print(f"OPEN {key}: {detail} (pending: {self.rows[key]})")
            return
        print(f"{'PASS' if ok else 'FAIL'} {key}: {detail}")
        if not ok:
            self.failed += 1

    def finish(self):
        # A pending row under which nothing fails must go
        for key in sorted(self.rows.keys() - self.used):
            print(f"FAIL {key}: the pending row covers nothing that fails")
            self.failed += 1
        print(f"{self.prefix.upper()} {'FAILED' if self.failed else 'PASSED'}: {self.failed} check(s) failed")
        return 1 if self.failed else 0


def abort(prefix, detail):
    print(f"FAIL {prefix}/run: {detail}")
    print(f"{prefix.upper()} FAILED: the check could not run")
    sys.exit(1)
