"""Collect the hand-off views of each level into one folder, with a manifest of their sources."""

import argparse
import csv
import filecmp
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--file", nargs=3, action="append", default=[], metavar=("LEVEL", "NAME", "SOURCE"),
                        help="copy SOURCE to LEVEL/NAME")
    parser.add_argument("--spef", nargs=4, action="append", default=[],
                        metavar=("LEVEL", "SIGNOFF_DIR", "LAYOUT_DEF", "FLOW_SPEF"),
                        help="parasitics of a level: the sign-off run's for each corner where that run "
                             "judged LAYOUT_DEF, else the flow's own extraction")
    parser.add_argument("--generated", nargs=3, action="append", default=[], metavar=("LEVEL", "NAME", "SOURCE"),
                        help="list LEVEL/NAME, which another step wrote into the folder from SOURCE")
    parser.add_argument("--append", action="store_true", help="keep the folder and add to its manifest")
    return parser.parse_args()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def parasitics(level, signoff_dir, layout_def, flow_spef):
    """(name, source, note) for each SPEF of a level."""
    signoff_dir = Path(signoff_dir)
    judged = signoff_dir / "layout" / "final.def"
    corner_files = [(role, signoff_dir / "parasitics" / f"{corner}.spef") for corner, role in CORNERS]
    if judged.is_file() and Path(layout_def).is_file() and filecmp.cmp(judged, layout_def, shallow=False) \
            and all(path.is_file() for _, path in corner_files):
        return [(f"{level}_{role}.spef", path, f"sign-off extraction, {role} corner") for role, path in corner_files]
    # ASAP7 has one set of extraction rules, so one file serves every corner.
    return [(f"{level}.spef", Path(flow_spef), "the flow's extraction, every corner; the sign-off run judged "
             "another layout or none")]


def commit():
    """The checkout's commit, and whether it has uncommitted changes outside build/"""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--", ".", ":!build"], capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "no commit (not a git checkout)"
    return f"commit {head}" + (", with uncommitted changes" if status else "")


def judgement(signoff_dir, layout_def):
    """The sign-off run that judged a level's layout, if it judged this one"""
    signoff_dir = Path(signoff_dir)
    judged = signoff_dir / "layout" / "final.def"
    summary = signoff_dir / "report.json"
    if not (judged.is_file() and summary.is_file() and Path(layout_def).is_file()
            and filecmp.cmp(judged, layout_def, shallow=False)):
        return "no sign-off run judged this layout"
    verdict = json.loads(summary.read_text()).get("verdict", "no verdict")
    return f"judged by the sign-off run in {signoff_dir}: SIGNOFF {verdict}"


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)

    provenance = commit()
    judged = {level: judgement(signoff_dir, layout_def) for level, signoff_dir, layout_def, _ in arguments.spef}
    items = [(level, name, Path(source), f"layout of {provenance}; {judged[level]}" if name.endswith(".gds")
              and level in judged else "") for level, name, source in arguments.file]
    for level, signoff_dir, layout_def, flow_spef in arguments.spef:
        items += [(level, name, source, note) for name, source, note
                  in parasitics(level, signoff_dir, layout_def, flow_spef)]

    generated = [(level, name, out / level / name, f"generated from {source} with the layout's clock arrivals")
                 for level, name, source in arguments.generated]
    missing = [str(source) for _, _, source, _ in items + generated
               if not source.is_file() or source.stat().st_size == 0]
    if missing:
        for path in missing:
            print(f"FAIL  hand-off source {path} is missing or empty")
        print("handoff: FAIL")
        return 1

    if out.exists() and not arguments.append:
        shutil.rmtree(out)
    rows = []
    for level, name, source, note in items:
        target = out / level / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        rows.append((f"{level}/{name}", str(source), target.stat().st_size, digest(target), note))
        print(f"{level}/{name:<32} {source}")
    for level, name, target, note in generated:
        rows.append((f"{level}/{name}", "generated", target.stat().st_size, digest(target), note))
        print(f"{level}/{name:<32} generated")

    manifest = out / "manifest.csv"
    if arguments.append and manifest.is_file():
        with open(manifest, newline="") as stream:
            listed = {row[0] for row in rows}
            rows = [row for row in list(csv.reader(stream))[1:] if row[0] not in listed] + rows
    with open(manifest, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(("file", "source", "bytes", "sha256", "note"))
        writer.writerows(rows)
    print(f"handoff: {len(rows)} files in {out}, listed in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
