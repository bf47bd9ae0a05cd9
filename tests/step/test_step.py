#!/usr/bin/env python3
"""Behaviour of scripts/step.py, the resumable steps of make signoff, in a throw-away git checkout.

    test_step.py [--script PATH]
    test_step.py --mutants

Each case states what a step must do; a case that does not hold prints FAIL and the exit is 1. With --mutants
it runs the cases on copies of scripts/step.py with one rule broken each (MUTANTS below), and fails unless
every copy fails the cases. make step-check runs both.
"""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile


SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "step.py")

# Each mutant replaces one line of step.py; the text must be found once.
MUTANTS = [
    ("outputs not checked", "os.path.isfile(name) and file_digest(name) == sha for sha, name in recorded",
     "True for sha, name in recorded"),
    ("sources not in the key", 'key.update(b"sources " + sources_digest(root).encode() + b"\\n")', "pass"),
    ("steps before not in the key",
     'key.update(b"after " + before.encode() + b" " + file_digest(path).encode() + b"\\n")', "pass"),
    ("stamp written after a failure", "    if status != 0:", "    if False:"),
    ("runs/ counted as a source", 'and not name.startswith("runs/")', ""),
    ("missing step before ignored", 'sys.exit(f"step {args.name}: step {before} has no stamp', 'print(f"'),
]


def mutants():
    with open(SCRIPT) as handle:
        text = handle.read()
    survivors = []
    work = tempfile.mkdtemp(prefix="step_mutants_")
    try:
        for name, old, new in MUTANTS:
            if text.count(old) != 1:
                print(f"step mutants: FAIL, the text of mutant '{name}' is not found once in {SCRIPT}")
                return 1
            path = os.path.join(work, "step.py")
            with open(path, "w") as handle:
                handle.write(text.replace(old, new))
            result = subprocess.run([sys.executable, os.path.abspath(__file__), "--script", path],
                                    capture_output=True, text=True)
            killed = result.returncode == 1 and "step test: FAIL" in result.stdout
            print(f"{'killed  ' if killed else 'SURVIVED'} {name}")
            if not killed:
                survivors.append(name)
    finally:
        shutil.rmtree(work, ignore_errors=True)
    if survivors:
        print(f"step mutants: FAIL, {len(survivors)} survived")
        return 1
    print(f"step mutants: PASS, {len(MUTANTS)} killed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--script", default=SCRIPT)
    parser.add_argument("--mutants", action="store_true")
    args = parser.parse_args()
    if args.mutants:
        return mutants()
    script = os.path.abspath(args.script)

    work = tempfile.mkdtemp(prefix="step_test_")
    try:
        os.makedirs(os.path.join(work, "scripts"))
        shutil.copy(script, os.path.join(work, "scripts", "step.py"))
        with open(os.path.join(work, "source.txt"), "w") as handle:
            handle.write("first\n")
        os.makedirs(os.path.join(work, "runs"))
        with open(os.path.join(work, "runs", "record.txt"), "w") as handle:
            handle.write("record\n")
        git = ["git", "-C", work, "-c", "user.name=test", "-c", "user.email=test@localhost"]
        subprocess.run(git + ["init", "-q"], check=True)
        subprocess.run(git + ["add", "."], check=True)
        subprocess.run(git + ["commit", "-qm", "test"], check=True)

        def step(name, command, after=(), outs=()):
            argv = [sys.executable, "scripts/step.py", "--stamps", "stamps", name]
            if after:
                argv += ["--after", *after]
            if outs:
                argv += ["--out", *outs]
            argv += ["--", "sh", "-c", command]
            result = subprocess.run(argv, cwd=work, capture_output=True, text=True)
            return result.returncode, result.stdout + result.stderr

        def write(name, text):
            with open(os.path.join(work, name), "w") as handle:
                handle.write(text)

        failures = []

        def expect(case, condition, output):
            print(f"{'ok  ' if condition else 'FAIL'} {case}")
            if not condition:
                failures.append(case)
                print("     " + output.replace("\n", "\n     "))

        # A: the first run runs the command and writes the stamp
        status, out = step("a", "echo a >> a.log; cat source.txt > a.out", outs=["a.out"])
        expect("a first run runs", status == 0 and "start" in out, out)
        # B: the same step again is skipped
        status, out = step("a", "echo a >> a.log; cat source.txt > a.out", outs=["a.out"])
        expect("a second run is skipped", status == 0 and "done, its inputs" in out and
               open(os.path.join(work, "a.log")).read().count("a") == 1, out)
        # C: a step after it runs, and is skipped the next time
        status, out = step("b", "echo b >> b.log; cat a.out > b.out", after=["a"], outs=["b.out"])
        expect("b after a runs", status == 0 and "start" in out, out)
        status, out = step("b", "echo b >> b.log; cat a.out > b.out", after=["a"], outs=["b.out"])
        expect("b is then skipped", status == 0 and "done, its inputs" in out, out)
        # D: an output changed since the stamp makes the step run again
        write("a.out", "spoiled\n")
        status, out = step("a", "echo a >> a.log; cat source.txt > a.out", outs=["a.out"])
        expect("a runs again on a changed output", status == 0 and "start" in out and
               open(os.path.join(work, "a.out")).read() == "first\n", out)
        # E: a step whose step before ran again with the same output is skipped (content, not dates)
        status, out = step("b", "echo b >> b.log; cat a.out > b.out", after=["a"], outs=["b.out"])
        expect("b is skipped when a's output came out the same", status == 0 and "done, its inputs" in out, out)
        # F: a tracked source changed makes the step run again, and the step after it
        write("source.txt", "second\n")
        status, out = step("a", "echo a >> a.log; cat source.txt > a.out", outs=["a.out"])
        expect("a runs again on a changed source", status == 0 and "start" in out, out)
        status, out = step("b", "echo b >> b.log; cat a.out > b.out", after=["a"], outs=["b.out"])
        expect("b runs again after a's output changed", status == 0 and "start" in out and
               open(os.path.join(work, "b.out")).read() == "second\n", out)
        # G: a change under runs/ is no input
        write("runs/record.txt", "another record\n")
        status, out = step("a", "echo a >> a.log; cat source.txt > a.out", outs=["a.out"])
        expect("a change under runs/ leaves a skipped", status == 0 and "done, its inputs" in out, out)
        # H: a command that fails leaves no stamp, and the step runs again next time
        status, out = step("c", "exit 3")
        expect("a failing command fails the step", status == 3 and not os.path.exists(
            os.path.join(work, "stamps", "c.stamp")), out)
        status, out = step("c", "true")
        expect("the failed step runs again", status == 0 and "start" in out, out)
        # I: a command that leaves an output missing fails the step
        status, out = step("d", "true", outs=["missing.out"])
        expect("a missing output fails the step", status != 0 and not os.path.exists(
            os.path.join(work, "stamps", "d.stamp")), out)
        # J: a step after one without a stamp fails without running
        status, out = step("e", "echo e > e.log", after=["never"])
        expect("a step after one not run fails with its reason", status != 0 and "never has no stamp" in out and
               "Traceback" not in out and not os.path.exists(os.path.join(work, "e.log")), out)
        # K: another command is another step
        status, out = step("a", "echo a >> a.log; cat source.txt > a.out; true", outs=["a.out"])
        expect("a changed command runs again", status == 0 and "start" in out, out)

        # L: a step before that gives another output, with the sources and this step's command the same, makes it
        # run again
        # (a's stamp holds its key, so b runs once after K's new command for a, and is then skipped)
        step("b", "echo b >> b.log; cat a.out > b.out", after=["a"], outs=["b.out"])
        status, out = step("b", "echo b >> b.log; cat a.out > b.out", after=["a"], outs=["b.out"])
        expect("b is skipped before a changes", status == 0 and "done, its inputs" in out, out)
        status, out = step("a", "cat source.txt > a.out; echo more >> a.out", outs=["a.out"])
        expect("a with another command runs", status == 0 and "start" in out, out)
        status, out = step("b", "echo b >> b.log; cat a.out > b.out", after=["a"], outs=["b.out"])
        expect("b runs again on a's new output alone", status == 0 and "start" in out and
               open(os.path.join(work, "b.out")).read() == "second\nmore\n", out)

        if failures:
            print(f"step test: FAIL, {len(failures)} cases")
            return 1
        print("step test: PASS")
        return 0
    finally:
        shutil.rmtree(work, ignore_errors=True)


if __name__ == "__main__":
    sys.exit(main())
