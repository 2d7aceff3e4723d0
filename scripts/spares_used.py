"""Spare cells used by an ECO"""

import csv
import os
import re

SPARE_NAME = re.compile(r"^spare_\d+_[a-z]+\d+$")


def spares_used():
    """Instance names in the table that SPARES_USED names, or none where it is unset"""
    path = os.environ.get("SPARES_USED", "")
    if not path:
        return set()
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if line.strip() and not line.lstrip().startswith("#")))
    if not rows or "instance" not in rows[0]:
        raise SystemExit(f"spares used: {path} has no instance column or no rows")
    names = {row["instance"].strip() for row in rows}
    strangers = sorted(name for name in names if not SPARE_NAME.match(name))
    if strangers:
        raise SystemExit(f"spares used: {', '.join(strangers)} in {path} are not spare cells")
    return names
