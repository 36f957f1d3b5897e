#!/usr/bin/env python3
"""Write or verify the manifest of the views handed to chip integration.

python3 scripts/handoff_manifest.py write HANDOFF_ROOT BUILD_ROOT SIGNOFF_REPORTS LEVEL[=SOURCE]...
python3 scripts/handoff_manifest.py verify HANDOFF_ROOT [MANIFEST]

LEVEL=SOURCE names the sign-off level and build folder whose database gave
a level's views (mcdp_top=mcdp_top_eco: the top's views from the ECO).
"""
import hashlib
import json
import os
import subprocess
import sys

NAME = "manifest.json"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    return result.stdout.rstrip() if result.returncode == 0 else None


def run_sources(build):
    """Source files that the run's stage stamps list, and those that differ from this checkout."""
    recorded = {}
    stamps = os.path.join(build, "stamps")
    for stamp in sorted(os.listdir(stamps)) if os.path.isdir(stamps) else []:
        if stamp.endswith(".new"):
            continue
        for line in open(os.path.join(stamps, stamp)):
            words = line.split()
            if len(words) == 2 and len(words[0]) == 32 and not os.path.isabs(words[1]):
                recorded[words[1]] = words[0]
    differ = []
    for path, digest in sorted(recorded.items()):
        try:
            if hashlib.md5(open(path, "rb").read()).hexdigest() != digest:
                differ.append(path)
        except OSError:
            differ.append(path)
    return {"checked": len(recorded), "differ": differ}


def write(root, build_root, reports, pairs):
    levels = [pair.split("=")[0] for pair in pairs]
    source_of = {pair.split("=")[0]: pair.split("=")[-1] for pair in pairs}
    files = []
    for level in levels:
        for name in sorted(os.listdir(os.path.join(root, level))):
            path = os.path.join(root, level, name)
            files.append({"file": f"{level}/{name}", "bytes": os.path.getsize(path), "sha256": sha256(path)})

    readback, signoff, databases, sources = {}, {}, {}, {}
    for level in levels:
        verdict = os.path.join(root, "readback", level, "verdict.txt")
        lines = open(verdict).read().splitlines() if os.path.exists(verdict) else []
        readback[level] = next((line.split()[0] for line in lines if line.endswith(f"handoff {level}")), "not run")
        source = source_of[level]
        report = os.path.join(reports, source, "report.json")
        try:
            signoff[level] = {"level": source, "report": report, "verdict": json.load(open(report)).get("verdict"),
                              "sha256": sha256(report)}
        except (OSError, ValueError):
            signoff[level] = {"level": source, "report": report, "verdict": None}
        database = os.path.join(build_root, source, "6_final.odb")
        databases[level] = {"level": source, "file": database, "sha256": sha256(database)}
        sources[level] = run_sources(os.path.join(build_root, source))

    manifest = {
        "run": os.path.basename(os.path.normpath(os.path.abspath(build_root))),
        "build_root": os.path.abspath(build_root),
        "commit": git("rev-parse", "HEAD"),
        "checkout_changes": (git("status", "--porcelain", "--untracked-files=no") or "").splitlines(),
        "run_sources": sources,
        "databases": databases,
        "signoff": signoff,
        "readback": readback,
        "files": files,
    }
    with open(os.path.join(root, NAME), "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    print(f"{os.path.join(root, NAME)}: {len(files)} files from run {manifest['run']} at {manifest['commit']}")
    for level in levels:
        differ = sources[level]["differ"]
        if differ:
            print(f"note: {level}: {len(differ)} of the run's {sources[level]['checked']} source files differ "
                  f"from this checkout ({', '.join(differ)})")
    return 0


def verify(root, path):
    try:
        manifest = json.load(open(path))
        files = manifest["files"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL manifest: {path} can't be read ({error})")
        return 1
    failures = []
    for entry in files:
        target = os.path.join(root, entry["file"])
        if not os.path.exists(target):
            failures.append(f"{entry['file']} is missing")
            continue
        if sha256(target) != entry["sha256"]:
            failures.append(f"{entry['file']}: sha256 differs from the manifest's")
        if os.path.getsize(target) != entry["bytes"]:
            failures.append(f"{entry['file']}: {os.path.getsize(target)} bytes, the manifest says {entry['bytes']}")
    listed = {entry["file"] for entry in files}
    for level in {entry["file"].split("/")[0] for entry in files}:
        for name in sorted(os.listdir(os.path.join(root, level))):
            if f"{level}/{name}" not in listed:
                failures.append(f"{level}/{name} is not in the manifest")
    for failure in failures:
        print(f"FAIL manifest: {failure}")
    if failures:
        return 1
    print(f"PASS manifest: {len(files)} files match {path}")
    return 0


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == "write":
        return write(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    if len(sys.argv) in (3, 4) and sys.argv[1] == "verify":
        return verify(sys.argv[2], sys.argv[3] if len(sys.argv) == 4 else os.path.join(sys.argv[2], NAME))
    print(__doc__.strip())
    return 1


if __name__ == "__main__":
    sys.exit(main())
