import argparse
import hashlib
import os
import shutil
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
FOLDER = "build/handoff"


def fail(message):
    print("handoff: " + message, flush=True)
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git"] + list(arguments), capture_output=True, text=True)
    if result.returncode != 0:
        fail("git %s stopped: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout


# every file of a level as (source, name in the hand-off, view, corner, mode)
def level_files(level, modes):
    build = "build/%s" % level
    files = [("%s/final.gds" % build, "%s.gds" % level, "layout", "all", "all"),
             ("%s/views/%s.lef" % (build, level), "%s.lef" % level, "abstract", "all", "all"),
             ("%s/final.v" % build, "%s.v" % level, "netlist", "all", "all")]
    for corner in CORNERS:
        files.append(("%s/views/%s_%s.lib" % (build, level, corner), "%s_%s.lib" % (level, corner),
                      "timing model", corner, "all"))
    for corner in CORNERS:
        files.append(("%s/parasitics/%s.spef" % (build, corner), "%s_%s.spef" % (level, corner),
                      "parasitics", corner, "all"))
    for mode in modes:
        files.append(("%s/handoff/%s_%s.sdc" % (build, level, mode), "%s_%s.sdc" % (level, mode),
                      "constraints", "all", mode))
    return files


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--dirty", action="store_true", help="go on with a dirty working tree and record it")
    arguments = parser.parse_args()

    # a failed run leaves no hand-off behind
    shutil.rmtree(FOLDER, ignore_errors=True)
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    if changes and not arguments.dirty:
        fail("the working tree differs from %s in %d files, so the hand-off would name no commit "
             "(HANDOFF_DIRTY=1 goes on and records it)" % (commit[:12], len(changes)))

    # every file is looked for before any is copied
    files = []
    for level in arguments.levels:
        files += [(level,) + entry for entry in level_files(level, arguments.modes.split())]
    missing = [source for level, source, name, view, corner, mode in files
               if not os.path.isfile(source) or os.path.getsize(source) == 0]
    for source in missing:
        print("handoff: missing or empty %s" % source)
    if missing:
        fail("%d of %d files missing, nothing collected" % (len(missing), len(files)))

    rows = []
    for level, source, name, view, corner, mode in files:
        target = os.path.join(FOLDER, level, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        rows.append([os.path.join(level, name), level, view, corner, mode, str(os.path.getsize(target)),
                     digest(target), source])

    # the manifest is written last, so a hand-off without one is incomplete
    with open(os.path.join(FOLDER, "manifest.csv"), "w") as file:
        file.write("# hand-off of Isabelline-RTU, written by scripts/handoff.py (make handoff)\n")
        file.write("# commit %s\n" % commit)
        if changes:
            file.write("# the working tree was dirty, so these files need not match the commit:\n")
            for line in changes:
                file.write("#   %s\n" % line)
        file.write("file,level,view,corner,mode,bytes,sha256,built_as\n")
        for row in rows:
            file.write(",".join(row) + "\n")
    print("handoff: %d files of %s in %s, commit %s%s" % (
        len(rows), ", ".join(arguments.levels), FOLDER, commit[:12], " (dirty tree)" if changes else ""))


main()
