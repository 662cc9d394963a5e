# ===========================================================================
# equiv.py : eqcheck of a netlist against its RTL
# ===========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

TOOLS_DIR = os.path.dirname(os.path.abspath(__file__))


def drop_ports(text, ports):
    # An output port that the reference lacks becomes a plain wire.
    for port in ports:
        text, count = re.subn(r"(\boutput\b)(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;",
                              r"wire\2" + port + ";", text)
        if count == 0:
            sys.exit(f"equiv.py: no output {port} in the netlist")
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = [name for name in names if name != port]
        text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    return text


def main():
    parser = argparse.ArgumentParser()
    for name in ("top", "rtl", "netlist", "stages", "libs", "work", "clocks", "remove", "threads", "wall"):
        parser.add_argument("--" + name, required=True)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    removed = args.remove.split()
    with open(args.netlist) as source:
        netlist = drop_ports(source.read(), removed)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    rtl = [os.path.realpath(path) for path in args.rtl.split()]

    # reference
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(work, "ref.findings")]
    for lib in libs:
        command += ["--lib", lib]
    for port in removed:
        command += ["--remove-port", port]
    command += rtl
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=work) != 0:
            sys.exit("equiv.py: the reference was not written, see ref.log")

    # job
    with open(os.path.join(TOOLS_DIR, "equiv_job.yaml")) as template:
        job = template.read()
    fields = {
        "@TOP@": args.top,
        "@LIBS@": ", ".join(f"'{lib}'" for lib in libs),
        "@CLOCKS@": ", ".join(f"'{clock}'" for clock in args.clocks.split()),
        "@THREADS@": args.threads,
        "@WALL@": args.wall,
    }
    for key, value in fields.items():
        job = job.replace(key, value)
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write(job)

    with open(os.path.join(work, "run.log"), "w") as log:
        code = subprocess.call(["eqcheck", "--config", "job.yaml"], stdout=log,
                               stderr=subprocess.STDOUT, cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(code, "refused or failed")
    print(f"equiv.py: eqcheck exit {code}: {verdict} ({work}/run.log)")
    sys.exit(code)


if __name__ == "__main__":
    main()
