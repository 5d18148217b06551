import argparse
import hashlib
import json
import os
import shutil
import signal
import subprocess
import sys

VERSION_FLAGS = {"yosys": "-V", "openroad": "-version", "klayout": "-v"}


def fail(message):
    sys.exit("stamps: " + message)


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# digests of the kit's files and the tools' versions are kept by file status between runs, since the
# kit is large and KLayout takes half a second to give its version. files of the checkout, which
# get new dates with every checkout, are always read again
class Inputs:
    def __init__(self, build):
        self.cache_path = os.path.join(build, "stamp_cache.json")
        try:
            with open(self.cache_path) as file:
                self.cache = json.load(file)
        except (OSError, ValueError):
            self.cache = {}
        self.changed = False
        self.digests = {}

    def status(self, path):
        try:
            status = os.stat(path)
        except OSError:
            fail("missing input " + path)
        return [status.st_dev, status.st_ino, status.st_size, status.st_mtime_ns]

    def digest(self, path):
        if path not in self.digests:
            if os.path.isabs(path):
                status = self.status(path)
                entry = self.cache.get(path)
                if entry and entry[:4] == status:
                    self.digests[path] = entry[4]
                else:
                    self.digests[path] = sha256_of(path)
                    self.cache[path] = status + [self.digests[path]]
                    self.changed = True
            else:
                self.status(path)
                self.digests[path] = sha256_of(path)
        return self.digests[path]

    def version(self, name, command):
        binary = shutil.which(command)
        if binary is None:
            fail("missing tool " + command)
        binary = os.path.realpath(binary)
        key = "tool " + binary
        status = self.status(binary)
        entry = self.cache.get(key)
        if entry and entry[:4] == status:
            return entry[4]
        result = subprocess.run([binary, VERSION_FLAGS[name]], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, text=True)
        lines = result.stdout.strip().splitlines()
        if result.returncode != 0 or not lines:
            fail("no version from " + binary)
        self.cache[key] = status + [lines[-1].strip()]
        self.changed = True
        return self.cache[key][4]

    def save(self):
        if not self.changed:
            return
        os.makedirs(os.path.dirname(self.cache_path) or ".", exist_ok=True)
        temporary = "%s.%d" % (self.cache_path, os.getpid())
        with open(temporary, "w") as file:
            json.dump(self.cache, file, indent=0, sort_keys=True)
        os.replace(temporary, self.cache_path)


# the plan comes from make in STAMP_PLAN: kit:FILE for each kit file, then for each stage
# stage:ID followed by out:FILE, after:ID, file:FILE, env:NAME=VALUE and tool:NAME=COMMAND. a value
# of several words comes with commas between them
class Plan:
    def __init__(self, build, text):
        self.build = build
        self.stages = {}
        self.order = []
        self.kit = []
        stage = None
        for token in text.split():
            kind, _, value = token.partition(":")
            if kind == "kit":
                self.kit.append(value)
            elif kind == "stage":
                if value in self.stages:
                    fail("stage %s planned twice" % value)
                stage = {"out": [], "after": [], "file": [], "env": [], "tool": []}
                self.stages[value] = stage
                self.order.append(value)
            elif stage is not None and kind in stage and value:
                stage[kind].append(value)
            else:
                fail("unreadable plan entry " + token)
        for name, stage in self.stages.items():
            for upstream in stage["after"]:
                if upstream not in self.stages:
                    fail("%s follows %s, which is not planned" % (name, upstream))
        self.inputs = Inputs(build)
        self.manifests = {}
        self.kit_digest = None

    def stamp_path(self, name):
        return os.path.join(self.build, name + ".stamp")

    def key(self, name):
        return hashlib.sha256(self.manifest(name).encode()).hexdigest()

    def manifest(self, name):
        if name in self.manifests:
            return self.manifests[name]
        if self.kit_digest is None:
            # by file name, so that the kit may be installed elsewhere
            kit = hashlib.sha256()
            for path in sorted(set(self.kit), key=os.path.basename):
                kit.update(("%s %s\n" % (os.path.basename(path), self.inputs.digest(path))).encode())
            self.kit_digest = kit.hexdigest()
        stage = self.stages[name]
        lines = ["stage " + name]
        for upstream in sorted(set(stage["after"])):
            lines.append("after %s %s" % (upstream, self.key(upstream)))
        for path in sorted(set(stage["file"])):
            lines.append("file %s %s" % (path, self.inputs.digest(path)))
        for setting in stage["env"]:
            lines.append("env " + setting)
        for tool in stage["tool"]:
            tool_name, _, command = tool.partition("=")
            lines.append("tool %s %s" % (tool_name, self.inputs.version(tool_name, command or tool_name)))
        lines.append("kit " + self.kit_digest)
        self.manifests[name] = "\n".join(lines) + "\n"
        return self.manifests[name]

    # why a stage must run, or an empty string when its stamp and outputs are current
    def reason(self, name):
        for path in self.stages[name]["out"]:
            if not os.path.exists(path):
                return "no " + path
        try:
            with open(self.stamp_path(name)) as file:
                old = file.read()
        except OSError:
            return "no stamp"
        except UnicodeDecodeError:
            return "stamp unreadable"
        new = self.manifest(name)
        if old == new:
            return ""
        old_lines = entries(old)
        new_lines = entries(new)
        if not old_lines or "stage" not in old_lines:
            return "stamp unreadable"
        changes = []
        for entry, value in new_lines.items():
            if entry not in old_lines:
                changes.append("%s new" % entry)
            elif old_lines[entry] != value:
                changes.append("%s changed" % entry)
        for entry in old_lines:
            if entry not in new_lines:
                changes.append("%s gone" % entry)
        if not changes:
            return "stamp unreadable"
        if len(changes) > 4:
            changes[3:] = ["%d more" % (len(changes) - 3)]
        return ", ".join(changes)


def entries(text):
    found = {}
    for line in text.splitlines():
        kind = line.partition(" ")[0]
        if kind in ("after", "file", "tool"):
            words = line.split(" ", 2)
            if len(words) < 3:
                return {}
            found[kind + " " + words[1]] = words[2]
        elif kind in ("env", "stage", "kit"):
            value = line.partition(" ")[2]
            found[kind + " " + value.partition("=")[0] if kind == "env" else kind] = value
        else:
            return {}
    return found


def remove(path):
    try:
        os.remove(path)
    except FileNotFoundError:
        pass


def write_atomic(path, text):
    temporary = "%s.%d" % (path, os.getpid())
    with open(temporary, "w") as file:
        file.write(text)
        file.flush()
        os.fsync(file.fileno())
    os.replace(temporary, path)


def tail(path, count):
    try:
        with open(path, errors="replace") as file:
            lines = file.readlines()
    except OSError:
        return
    sys.stdout.write("".join(lines[-count:]))


class Stopped(Exception):
    pass


def stop(number, frame):
    raise Stopped(signal.Signals(number).name)


# run one stage: its stamp goes first, and comes back with the stage's manifest only when the
# command ends well and every output is there. a failed or stopped stage leaves no output either
def run(plan, name, log, command):
    if name not in plan.stages:
        fail("stage %s is not planned" % name)
    for upstream in plan.stages[name]["after"]:
        why = plan.reason(upstream)
        if why:
            fail("%s runs on %s, which is not current (%s)" % (name, upstream, why))
    print("%s: %s" % (name, plan.reason(name) or "run again"))
    manifest = plan.manifest(name)
    plan.inputs.save()
    stamp = plan.stamp_path(name)
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    remove(stamp)
    outputs = plan.stages[name]["out"]

    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, stop)
    process = None
    problem = None
    try:
        output = open(log, "w") if log else None
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT if output else None)
        status = process.wait()
        if status != 0:
            problem = "exit status %d" % status
    except Stopped as caught:
        problem = "stopped by " + str(caught)
        if process and process.poll() is None:
            process.terminate()
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
    except OSError as error:
        problem = str(error)
    if problem is None:
        missing = [path for path in outputs if not os.path.exists(path)]
        if missing:
            problem = "no " + " ".join(missing)
    if problem:
        for path in outputs:
            remove(path)
        if log:
            tail(log, 30)
        print("%s: failed (%s), outputs removed" % (name, problem))
        sys.exit(1)
    write_atomic(stamp, manifest)


def main():
    arguments = sys.argv[1:]
    command = []
    if "--" in arguments:
        command = arguments[arguments.index("--") + 1:]
        arguments = arguments[:arguments.index("--")]
    parser = argparse.ArgumentParser(prog="stamps.py")
    parser.add_argument("action", choices=["stale", "status", "run"])
    parser.add_argument("build")
    parser.add_argument("stage", nargs="?")
    parser.add_argument("--log")
    options = parser.parse_args(arguments)
    if "STAMP_PLAN" not in os.environ:
        fail("STAMP_PLAN is not set")
    plan = Plan(options.build, os.environ["STAMP_PLAN"])

    if options.action == "stale":
        print(" ".join(name for name in plan.order if plan.reason(name)))
    elif options.action == "status":
        signal.signal(signal.SIGPIPE, signal.SIG_DFL)
        for name in plan.order:
            if options.stage and name != options.stage and not name.startswith(options.stage + "/"):
                continue
            print("%-36s %s" % (name, plan.reason(name) or "current"))
    else:
        if not options.stage or not command:
            fail("run needs a stage and a command")
        run(plan, options.stage, options.log, command)
    plan.inputs.save()


if __name__ == "__main__":
    main()
