"""The kit's density rules alone on a finished GDS, run with a Python that has the klayout module."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.rdb as rdb


def fail(text):
    print(f"check_density: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="katun_chip")
    parser.add_argument("--work", required=True, help="folder for the report and the log")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        fail(f"no GDS at {args.gds}")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    klayout_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
    deck = klayout_dir / "tech" / "drc" / "rule_decks" / "density.drc"
    if not deck.is_file():
        fail(f"no density deck at {deck}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = work / "density.lyrdb"
    log = work / "density.log"
    report.unlink(missing_ok=True)

    # The same rule values as the full deck reads
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}",
               "-rd", f"report={report.resolve()}", "-rd", f"topcell={args.top}", "-rd", f"threads={args.threads}",
               "-rd", f"log={log.resolve()}",
               "-rd", f"drc_json={klayout_dir / 'python' / 'sg13g2_pycell_lib' / 'sg13g2_tech_mod.json'}",
               "-rd", f"drc_json_default={deck.parent / 'sg13g2_tech_default.json'}"]
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode != 0:
        fail(f"the deck stopped with {result.returncode}, see {log}")
    if not report.is_file() or not log.is_file():
        fail(f"the deck wrote no report or log in {work}")

    # Global figures from the deck's own table
    densities = re.findall(r"(\w+)\s+Density % =\s*([\d.]+)%\s*\[([^\]]*)\]", log.read_text())
    if not densities:
        fail(f"no density table in {log}")
    for layer, value, bounds in densities:
        print(f"check_density: {layer:10s} {value:>6s}%  [{bounds}]")

    database = rdb.ReportDatabase()
    database.load(str(report))
    violations = 0
    for category in database.each_category():
        items = list(database.each_item_per_category(category.rdb_id()))
        if not items:
            continue
        violations += len(items)
        print(f"check_density: {category.name()}: {len(items)} ({category.description})")
        for item in items:
            text = " ".join(value.string() for value in item.each_value() if value.is_string())
            window = re.search(r"(?:window|chip)_bbox_um\s*:\s*(\S+\s*-\s*\S+)", text)
            ratio = re.search(r"ratio_percent\s*:\s*([\d.]+)", text)
            if window and ratio:
                print(f"  {window.group(1)} at {ratio.group(1)}%")

    if violations:
        fail(f"{violations} density violations in {args.gds} ({seconds:.0f} s)")
    print(f"check_density: PASS no density violation in {args.gds} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
