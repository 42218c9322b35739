#!/usr/bin/env python3
"""Carry planted faults onto a speed grade's patched copy of the sources.

Each fault patch names files of the released RTL (rtl/...) or of a release's patched copy
(build/relu/src/..., build/ringlost/src/...). The grade's version names the same files in the
grade's copy, or is the grade's own patch of that name where --own holds one. Every carried
patch must apply to the copy as it stands (patch --dry-run), or the script fails: a fault that
no longer applies would test nothing.
"""
import argparse
import pathlib
import re
import subprocess
import sys

# Path prefixes of the copies that faults are written against
SOURCES = (r"rtl/", r"build/relu/src/rtl/", r"build/ringlost/src/rtl/", r"build/resetfix/src/rtl/")


def carry(text: str, src: str) -> str:
    """The patch text with every file path moved into the grade's copy."""
    pattern = re.compile(r"^(diff .*|--- .*|\+\+\+ .*)$", re.MULTILINE)

    def move(match: re.Match) -> str:
        line = match.group(1)
        for prefix in SOURCES:
            line = re.sub(r"(\s[ab]/)" + re.escape(prefix), r"\g<1>" + src + "/rtl/", line)
        return line

    return pattern.sub(move, text)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="the grade's copy, relative to the project's root")
    parser.add_argument("--own", required=True, help="folder of the grade's own versions of faults")
    parser.add_argument("--out", required=True, help="folder for the carried patches")
    parser.add_argument("faults", nargs="+", help="fault patches of the released configurations")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    own = pathlib.Path(arguments.own)
    src = arguments.src.rstrip("/")
    failed = []
    names = set()
    for fault in map(pathlib.Path, arguments.faults):
        if fault.name in names:
            print(f"FAIL {fault}: two faults share the name {fault.name}")
            failed.append(fault.name)
            continue
        names.add(fault.name)
        own_version = own / fault.name
        if own_version.exists():
            text, origin = own_version.read_text(), f"the grade's own version {own_version}"
        else:
            text, origin = carry(fault.read_text(), src), f"{fault} with its paths moved"
        if src not in text:
            print(f"FAIL {fault}: names no file of {src}")
            failed.append(fault.name)
            continue
        target = out / fault.name
        target.write_text(text)
        # Run inside the copy, since patch follows no link on the way to a file (build/ may be one)
        strip = 1 + len(pathlib.PurePosixPath(src).parts)
        trial = subprocess.run(["patch", f"-p{strip}", "--dry-run", "--force", "-F0", "-d", src,
                                "-i", str(target.resolve())], capture_output=True, text=True)
        if trial.returncode != 0:
            print(f"FAIL {fault}: does not apply to {src} ({origin})")
            print(trial.stdout.strip())
            failed.append(fault.name)
            continue
        print(f"carried {fault.name}: {origin}")
    if failed:
        print(f"faults: {len(failed)} of {len(names)} not carried")
        return 1
    print(f"faults: {len(names)} carried onto {src}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
