#!/usr/bin/env python3
"""One step of make signoff, run once for the content of its inputs.

    step.py --stamps DIR NAME [--after STEP ...] [--out FILE ...] -- COMMAND ...

NAME comes before the lists.

A step's key is the SHA-256 of the checkout's tracked files (all but runs/, which holds the run records) and of
the stamps of the steps named after --after, which hold the SHA-256 of those steps' outputs. The step is skipped
when its stamp holds the same key and each of its outputs still has the content that the stamp records;
otherwise its stamp is removed, the command runs, and on success the stamp is written with the key and the
SHA-256 of each output, every one of which must exist. So a make signoff that stops part way (a session's end
stops every run) is resumed by the same command in the same checkout, at its first step not done, and a step
runs again when the content of its inputs changed, not their dates.

A step named after --after whose stamp is missing is an error: the steps run in order.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time

CHUNK = 1 << 22


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while True:
            block = handle.read(CHUNK)
            if not block:
                break
            digest.update(block)
    return digest.hexdigest()


def tracked_files(root):
    """Tracked files of the checkout, from git; runs/ holds records, not inputs."""
    result = subprocess.run(["git", "-C", root, "ls-files", "-z"], capture_output=True, check=False)
    if result.returncode != 0:
        sys.exit(f"step: git ls-files failed in {root}: {result.stderr.decode(errors='replace').strip()}")
    names = sorted(name for name in result.stdout.decode().split("\0") if name and not name.startswith("runs/"))
    if not names:
        sys.exit(f"step: no tracked files in {root}")
    return names


def sources_digest(root):
    digest = hashlib.sha256()
    for name in tracked_files(root):
        path = os.path.join(root, name)
        digest.update(name.encode() + b"\0")
        if os.path.islink(path):
            digest.update(b"link\0" + os.readlink(path).encode())
        elif os.path.isfile(path):
            digest.update(file_digest(path).encode())
        else:
            digest.update(b"missing")
        digest.update(b"\n")
    return digest.hexdigest()


def read_stamp(path):
    if not os.path.isfile(path):
        return None
    entries = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line:
                continue
            kind, _, rest = line.partition(" ")
            if kind == "key":
                entries["key"] = rest
            elif kind == "out":
                sha, _, name = rest.partition(" ")
                entries.setdefault("outs", []).append((sha, name))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--stamps", required=True, help="folder of the stamps")
    parser.add_argument("--after", nargs="*", default=[], help="steps whose stamps are inputs of this one")
    parser.add_argument("--out", nargs="*", default=[], help="files that the step makes")
    parser.add_argument("name")
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("step: no -- before the command")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("step: no command after --")

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(args.stamps, exist_ok=True)
    stamp_path = os.path.join(args.stamps, args.name + ".stamp")

    key = hashlib.sha256()
    key.update(b"step " + args.name.encode() + b"\n")
    key.update(b"command " + "\0".join(command).encode() + b"\n")
    key.update(b"sources " + sources_digest(root).encode() + b"\n")
    for before in args.after:
        path = os.path.join(args.stamps, before + ".stamp")
        if not os.path.isfile(path):
            sys.exit(f"step {args.name}: step {before} has no stamp ({path}); it runs first")
        key.update(b"after " + before.encode() + b" " + file_digest(path).encode() + b"\n")
    key = key.hexdigest()

    stamp = read_stamp(stamp_path)
    if stamp is not None and stamp.get("key") == key:
        recorded = stamp.get("outs", [])
        if [name for _, name in recorded] == args.out and all(
                os.path.isfile(name) and file_digest(name) == sha for sha, name in recorded):
            print(f"step {args.name}: done, its inputs and outputs unchanged since {os.path.basename(stamp_path)}")
            return 0
        print(f"step {args.name}: an output changed since its stamp, so it runs again")
    elif stamp is not None:
        print(f"step {args.name}: its inputs changed since its stamp, so it runs again")

    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    start = time.time()
    print(f"step {args.name}: start {time.strftime('%Y-%m-%d %H:%M:%S UTC', time.gmtime(start))}: {' '.join(command)}",
          flush=True)
    status = subprocess.call(command)
    minutes = (time.time() - start) / 60
    if status != 0:
        print(f"step {args.name}: FAIL, exit {status} after {minutes:.1f} min", flush=True)
        return status if 0 < status < 256 else 1
    lines = [f"key {key}"]
    for name in args.out:
        if not os.path.isfile(name):
            print(f"step {args.name}: FAIL, the command left no {name}", flush=True)
            return 1
        lines.append(f"out {file_digest(name)} {name}")
    temporary = stamp_path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, stamp_path)
    print(f"step {args.name}: done in {minutes:.1f} min", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
