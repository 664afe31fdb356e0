#!/usr/bin/env python3
"""Build stages keyed by content, and their record.

A stage runs its command unless its stamp holds the same key, a hash of the
command, of make's command-line variables, of the content of its committed
inputs and of the keys of the stages before it. Dates never decide. A stage
that runs first removes its own stamp and those of every stage after it, so an
interrupted run starts that stage again. Each run or skip is one line in an
append-only record.
"""

import argparse
import glob
import hashlib
import json
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

RECORD_FIELDS = ["invocation", "stage", "action", "result", "key", "commit", "tree", "start", "end"]
VERDICTS = {"PASS": 0, "OPEN": 0, "FAIL": 1}


class StageError(Exception):
    pass


def utc_now():
    return time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime())


def say(text):
    try:
        print(text, flush=True)
    except OSError:
        pass


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# PATH:KEY,KEY names the listed entries of a JSON file, so that a stage keys
# on those alone
def input_files(patterns):
    files = set()
    for pattern in patterns:
        if ":" in pattern:
            path, keys = pattern.split(":", 1)
            if not os.path.isfile(path):
                raise StageError(f"input {path} is not a file")
            files.add(f"{os.path.normpath(path)}:{keys}")
            continue
        matches = [path for path in glob.glob(pattern, recursive=True)
                   if os.path.isfile(path) and "__pycache__" not in Path(path).parts]
        if not matches:
            raise StageError(f"input {pattern} matches no file")
        files.update(os.path.normpath(path) for path in matches)
    return sorted(files)


def read_stamp(stamps, name):
    path = stamps / f"{name}.stamp"
    if not path.is_file():
        return None
    return json.loads(path.read_text())


# The checkout's own path is left out, so that a new checkout of the same
# commit gives the same keys.
def command_text(args):
    if args.script:
        if not os.path.isfile(args.script):
            raise StageError(f"no script {args.script}")
        text = Path(args.script).read_text()
    else:
        text = " ".join(args.command)
    root = os.getcwd()
    return text.replace(root + "/", "").replace(root, ".")


# Variables set on make's command line reach ORFS through MAKEFLAGS, so they
# join the key as well.
def command_line_variables():
    flags = " " + os.environ.get("MAKEFLAGS", "")
    return flags.split(" -- ", 1)[1].strip() if " -- " in flags else ""


def stage_key(text, files, before):
    digest = hashlib.sha256()
    digest.update(text.encode() + b"\0")
    digest.update(command_line_variables().encode() + b"\0")
    for path in files:
        if ":" in path:
            name, keys = path.split(":", 1)
            data = json.loads(Path(name).read_text())
            missing = [key for key in keys.split(",") if key not in data]
            if missing:
                raise StageError(f"input {name} has no entry {missing[0]}")
            entries = json.dumps({key: data[key] for key in keys.split(",")}, sort_keys=True)
            digest.update(f"{path}\0{hashlib.sha256(entries.encode()).hexdigest()}\0".encode())
            continue
        digest.update(f"{path}\0{file_digest(path)}\0".encode())
    for name in sorted(before):
        digest.update(f"{name}\0{before[name]}\0".encode())
    return digest.hexdigest()


def remove_stamps_after(stamps, name):
    removed = []
    pending = [name]
    while pending:
        current = pending.pop()
        for path in sorted(stamps.glob("*.stamp")):
            stamp = json.loads(path.read_text())
            if current in stamp["after"]:
                path.unlink()
                removed.append(stamp["stage"])
                pending.append(stamp["stage"])
    return removed


def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return "none", "unknown"
    return commit, "changed" if changes.strip() else "clean"


def append_record(record, fields):
    new = not record.exists()
    record.parent.mkdir(parents=True, exist_ok=True)
    with open(record, "a") as stream:
        if new:
            stream.write("\t".join(RECORD_FIELDS) + "\n")
        stream.write("\t".join(fields[name] for name in RECORD_FIELDS) + "\n")


# The command gets its own process group, so that a signal to this script
# stops every tool under it. Its output goes to the terminal and the log.
def run_command(argv, log_path):
    try:
        child = subprocess.Popen(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        say(f"{argv[0]}: {error.strerror}")
        return 127, None
    stopped = []

    def forward(signum, frame):
        stopped.append(signum)
        try:
            os.killpg(child.pid, signum)
        except ProcessLookupError:
            pass

    for signum in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(signum, forward)
    terminal = True
    with open(log_path, "wb") as log:
        for line in child.stdout:
            log.write(line)
            log.flush()
            if terminal:
                try:
                    sys.stdout.buffer.write(line)
                    sys.stdout.buffer.flush()
                except OSError:
                    terminal = False
    status = child.wait()
    return status, stopped[0] if stopped else None


def read_verdict(path):
    try:
        verdict = json.loads(Path(path).read_text()).get("verdict")
    except (OSError, ValueError):
        return None
    return verdict if verdict in VERDICTS else None


def run(args):
    stamps = Path(args.stamps)
    stamps.mkdir(parents=True, exist_ok=True)
    fields = {
        "invocation": os.environ.get("STAGE_INVOCATION") or utc_now(),
        "stage": args.stage,
        "key": "none",
        "start": utc_now(),
    }
    fields["commit"], fields["tree"] = git_state()

    def finish(action, result, status):
        fields.update(action=action, result=result, end=utc_now())
        append_record(Path(args.record), fields)
        return status

    try:
        before = {}
        for name in args.after:
            stamp = read_stamp(stamps, name)
            if stamp is None:
                raise StageError(f"stage {name} has not finished, so {args.stage} can't run")
            before[name] = stamp["key"]
        key = stage_key(command_text(args), input_files(args.inputs), before)
    except StageError as error:
        print(f"stage {args.stage}: {error}", file=sys.stderr)
        return finish("refused", "ERROR", 2)
    fields["key"] = key

    # Finished with this key
    stamp = read_stamp(stamps, args.stage)
    log_path = stamps / f"{args.stage}.log"
    if stamp is not None and stamp["key"] == key:
        say(f"stage {args.stage}: skipped, finished {stamp['result']} at {stamp['end']} with key {key[:12]}")
        if stamp["status"] != 0 and log_path.is_file():
            say("".join(log_path.read_text(errors="replace").splitlines(True)[-20:]).rstrip())
        return finish("skipped", stamp["result"], stamp["status"])

    # Run, with the stamps after it removed first
    (stamps / f"{args.stage}.stamp").unlink(missing_ok=True)
    removed = remove_stamps_after(stamps, args.stage)
    if removed:
        say(f"stage {args.stage}: stamps removed after it: {' '.join(removed)}")
    if args.verdict:
        Path(args.verdict).unlink(missing_ok=True)
    say(f"stage {args.stage}: running with key {key[:12]}, log in {log_path}")
    if command_line_variables():
        say(f"stage {args.stage}: make's command line sets {command_line_variables()}")
    argv = ["bash", "-eo", "pipefail", args.script] if args.script else args.command
    status, stopped = run_command(argv, log_path)

    if stopped:
        say(f"stage {args.stage}: stopped by signal {stopped}")
        return finish("run", "STOPPED", 128 + stopped)
    if args.verdict:
        verdict = read_verdict(args.verdict)
        finished = verdict is not None and status == VERDICTS[verdict]
        result = verdict if finished else "ERROR"
    else:
        finished = status == 0
        result = "PASS" if finished else "FAIL"
    if finished:
        stamp = {"stage": args.stage, "key": key, "after": sorted(before), "result": result,
                 "status": status, "end": utc_now()}
        written = stamps / f"{args.stage}.stamp.new"
        written.write_text(json.dumps(stamp, indent=1) + "\n")
        written.replace(stamps / f"{args.stage}.stamp")
    say(f"stage {args.stage}: {result} (exit {status})")
    if not finished and status == 0:
        status = 1
    return finish("run", result, status)


# Short form of the latest invocation, for the runs folder
def summary(args):
    lines = Path(args.record).read_text().splitlines()
    rows = [dict(zip(RECORD_FIELDS, line.split("\t"))) for line in lines[1:] if line.strip()]
    if not rows:
        print(f"stage: {args.record} holds no stage", file=sys.stderr)
        return 2
    invocation = rows[-1]["invocation"]
    rows = [row for row in rows if row["invocation"] == invocation]

    def minutes(row):
        start = time.mktime(time.strptime(row["start"], "%Y-%m-%dT%H:%M:%SZ"))
        end = time.mktime(time.strptime(row["end"], "%Y-%m-%dT%H:%M:%SZ"))
        return f"{(end - start) / 60:.1f}"

    table = [["stage", "action", "result", "start (UTC)", "minutes", "key", "commit"]]
    for row in rows:
        commit = row["commit"][:10] + ("" if row["tree"] == "clean" else " +changes")
        table.append([row["stage"], row["action"], row["result"], row["start"], minutes(row), row["key"][:12], commit])
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    text = [f"Stages of the build invoked at {invocation}, as make signoff-record copied them",
            f"from {args.record} (scripts/stage.py).", ""]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    Path(args.out).write_text("\n".join(text) + "\n")
    say(f"{args.out}: {len(rows)} stages of the build invoked at {invocation}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="action", required=True)

    stage = commands.add_parser("run", help="run a stage unless it finished with the same key")
    stage.add_argument("stage")
    stage.add_argument("--after", nargs="*", default=[], help="stages whose keys join this one's")
    stage.add_argument("--inputs", nargs="*", default=[], help="committed files or glob patterns")
    stage.add_argument("--script", help="shell script of the stage's commands")
    stage.add_argument("--verdict", help="sign-off report: a verdict in it finishes the stage, whatever it is")
    stage.add_argument("--stamps", default="build/stages")
    stage.add_argument("--record", default="build/signoff_record.tsv")

    record = commands.add_parser("summary", help="write the latest invocation's stages as a table")
    record.add_argument("--record", default="build/signoff_record.tsv")
    record.add_argument("--out", required=True)

    options = sys.argv[1:]
    command = []
    if "--" in options:
        command = options[options.index("--") + 1:]
        options = options[:options.index("--")]
    args = parser.parse_args(options)
    if args.action == "summary":
        return summary(args)
    args.command = command
    if bool(args.script) == bool(args.command):
        parser.error("give either --script or a command after --")
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
