#!/usr/bin/env python3
# ===========================================================================
# power_recover.py : the power recovery stage of one level
# ===========================================================================
"""Run the power recovery on a routed database and accept it only on
whole-design timing.

1. Time the start database in func and shift at SS and FF, one session
   each (power_timing.tcl). These are the figures the result must keep.
2. Leave out the kept cells (power_cells.py); every cell whose least hold
   slack in any mode and corner lies within the hold window of that mode
   and corner's worst, and the cells on those cells' data nets; the
   registers on the clock nets of registers that launch such paths, whose
   pin capacitance would move that clock's arrival; and the registers of
   the clocks that the port budgets count from (--port-clocks). With
   --start-only the stage ends here, having written excluded.txt.
3. Choose the changes at SS in func (power_select.tcl).
4. Apply the threshold-voltage swaps to the start database
   (power_apply.tcl) and time the result in all four sessions. A batch is
   accepted if setup at SS in func keeps the setup floor, hold in every
   mode and corner stays within --hold-slip of the start's and at or
   above --hold-floor (or at the start's, where that lies below the
   floor), and no electrical violator appears. Otherwise the changed cells within the hold window
   in a failing session, the cells on their data nets and the changed
   registers on their clock nets are taken out, and the batch is applied
   again, for at most --rounds rounds; a downsize batch with no such cell
   near its misses loses the downsized cells within --coupling-radius of
   the hold-critical cells instead. The downsizes then follow in the same
   way on the accepted swaps. A batch that is never accepted is dropped.

The router's command comes from the environment (PNR_CMD), as do the
stage's settings. Writes the stage's files as FINAL.* in --stages (FINAL
from --final), and acceptance.log, accepted.txt, FINAL.rerouted and
FINAL.boxes in --reports.
"""

import argparse
import collections
import os
import shlex
import shutil
import subprocess
import sys
import concurrent.futures

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]


def run(script, log, extra, threads):
    env = dict(os.environ)
    env.update(extra)
    env["THREADS"] = str(threads)
    command = shlex.split(env["PNR_CMD"])
    if "-threads" in command:
        command[command.index("-threads") + 1] = str(threads)
    command.append(script)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        sys.stdout.write("".join(tail))
        sys.exit(f"power_recover.py: {script} failed, see {log}")
    with open(log) as handle:
        return handle.read()


def timing(args, db, spef, tag):
    """Four sessions side by side; figures and per-instance tables"""
    jobs = {}
    threads = max(1, args.threads // 4)
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for mode, corner in SESSIONS:
            out = os.path.join(args.reports, f"{tag}_{mode}_{corner}.tsv")
            extra = {"POWER_MODE": mode, "POWER_CORNER": corner, "POWER_DB": db, "POWER_SPEF": spef,
                     "POWER_TIMING_OUT": out, "POWER_HOLD_WINDOW": str(args.hold_window)}
            log = os.path.join(args.logs, f"{tag}_{mode}_{corner}.log")
            jobs[(mode, corner)] = (pool.submit(run, args.timing_script, log, extra, threads), out)
    figures = {}
    tables = {}
    for key, (future, out) in jobs.items():
        text = future.result()
        lines = [line for line in text.splitlines() if line.startswith("timing: ")]
        if len(lines) != 1:
            sys.exit(f"power_recover.py: no timing line for {key}")
        words = lines[0].split()
        figures[key] = {"setup": float(words[4]), "hold": float(words[7]), "electrical": int(words[10])}
        table = {}
        with open(out) as handle:
            next(handle)
            for line in handle:
                inst, setup, hold_in, hold_out, clock, domains = line.rstrip("\n").split("\t")
                table[inst] = (float(setup), float(hold_in), float(hold_out), clock, domains)
        neighbours = set()
        with open(out + ".neighbours") as handle:
            for line in handle:
                neighbours.update(line.split()[1:])
        tables[key] = table
        tables[key + ("neighbours",)] = neighbours
    return figures, tables


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--cells", required=True, help="power_cells.py table")
    parser.add_argument("--gain", required=True, help="power_gain.py table")
    parser.add_argument("--stages", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--flow", required=True, help="folder of the Tcl scripts")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--setup-floor", type=float, required=True, help="ps, setup at SS in func")
    parser.add_argument("--setup-guard", type=float, required=True, help="ps, setup guard of the choice")
    parser.add_argument("--hold-window", type=float, required=True, help="ps above each worst hold")
    parser.add_argument("--slew-cap", type=float, required=True, help="ps, a downsized cell's output edge")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--coupling-radius", type=float, default=5.0,
                        help="um: downsized cells this close to a hold-critical cell go back when no change is "
                        "on or beside the missed paths")
    parser.add_argument("--port-clocks", nargs="*", default=[],
                        help="clocks whose registers are kept, since the port budgets count from their mean arrival")
    parser.add_argument("--hold-slip", type=float, default=0.0,
                        help="ps that hold in a mode and corner may lose against the start")
    parser.add_argument("--hold-floor", type=float, default=0.0,
                        help="ps under which hold in a mode and corner may not fall")
    parser.add_argument("--final", default="power_final", help="name of the stage's result files")
    parser.add_argument("--start-only", action="store_true",
                        help="only time the start and write the cells left out")
    args = parser.parse_args()
    args.timing_script = os.path.join(args.flow, "power_timing.tcl")
    for folder in (args.stages, args.reports, args.logs):
        os.makedirs(folder, exist_ok=True)
    log = open(os.path.join(args.reports, "acceptance.log"), "w")

    def note(text):
        print(text)
        log.write(text + "\n")
        log.flush()

    # 1. Start
    base, base_tables = timing(args, args.db, args.spef, "start")
    for key in SESSIONS:
        note("start: %-5s %s setup %9.3f ps hold %7.3f ps electrical %d" % (key + tuple(
            base[key][k] for k in ("setup", "hold", "electrical"))))

    # 2. Cells left out
    exclude = {}
    with open(args.cells) as handle:
        next(handle)
        for line in handle:
            inst, master, vt, unit, kind, keep = line.rstrip("\n").split("\t")
            if keep:
                exclude[inst] = keep
    # A slower register has less clock pin capacitance, so its clock net
    # arrives earlier: that takes hold from the paths that the net's
    # registers launch, and gives it to those that they capture.
    launch_nets = set()
    for key in SESSIONS:
        limit = base[key]["hold"] + args.hold_window
        for inst, (setup, hold_in, hold_out, clock, domains) in base_tables[key].items():
            if min(hold_in, hold_out) < limit:
                exclude.setdefault(inst, f"hold within {args.hold_window} ps of the worst in {key[0]} {key[1]}")
            if hold_out < limit and clock != "-":
                launch_nets.add(clock)
    # The port budgets count from the register nearest the mean arrival of
    # their clock, which every register's clock pin capacitance moves.
    for inst, (setup, hold_in, hold_out, clock, domains) in base_tables[("func", "SS")].items():
        if set(domains.split(",")) & set(args.port_clocks):
            exclude.setdefault(inst, "register of a clock that the port budgets count from")
    for inst, (setup, hold_in, hold_out, clock, domains) in base_tables[("func", "SS")].items():
        if clock in launch_nets:
            exclude.setdefault(inst, "on the clock net of a register that launches a hold-critical path")
    for key in SESSIONS:
        for inst in sorted(base_tables[key + ("neighbours",)]):
            exclude.setdefault(inst, "on a data net of a hold-critical cell")
    exclude_path = os.path.join(args.reports, "excluded.txt")
    with open(exclude_path, "w") as out:
        for inst in sorted(exclude):
            out.write(f"{inst} {exclude[inst]}\n")
    reasons = collections.Counter(reason.split(" in ")[0] if reason.startswith("hold") else reason
                                  for reason in exclude.values())
    for reason, count in sorted(reasons.items()):
        note(f"left out: {count:6d} {reason}")

    if args.start_only:
        return

    # 3. Choice
    selected = os.path.join(args.reports, "selected.txt")
    text = run(os.path.join(args.flow, "power_select.tcl"), os.path.join(args.logs, "select.log"),
               {"POWER_DB": args.db, "POWER_SPEF": args.spef, "POWER_SETUP_GUARD": str(args.setup_guard),
                "POWER_SLEW_CAP": str(args.slew_cap), "POWER_EXCLUDE": exclude_path,
                "POWER_GAIN": args.gain, "POWER_SELECTED": selected}, args.threads)
    for line in text.splitlines():
        if line.startswith("select: "):
            note(line)

    # 4. Batches: the swaps first, which keep every wire, then the
    # downsizes on the accepted swaps, whose nets are rerouted. A batch
    # that is not accepted within the rounds is dropped and the stage
    # keeps the one before.
    swaps, sizes = {}, {}
    with open(selected) as handle:
        for line in handle:
            name, old, new, kind = line.split()
            vt_master = old[:old.rindex("_") + 1] + new[new.rindex("_") + 1:]
            if "vt" in kind:
                swaps[name] = (old, vt_master, "vt")
            if "size" in kind:
                sizes[name] = (vt_master, new, "size")
    db, spef = args.db, args.spef
    accepted = []
    accepted_phases = []
    for phase, chosen in (("swaps", swaps), ("downsizes", sizes)):
        if not chosen:
            note(f"{phase}: none chosen")
            continue
        if phase == "downsizes":
            # A cell whose swap was not accepted is downsized from its own
            # master, at its own threshold voltage.
            swapped = {line.split()[0] for line in accepted}
            originals = {line.split()[0]: line.split()[1] for line in open(selected)}
            for name, (old, new, kind) in list(chosen.items()):
                if name not in swapped:
                    original = originals[name]
                    chosen[name] = (original, new[:new.rindex("_") + 1] + original[original.rindex("_") + 1:], kind)
        result = batches(args, phase, chosen, db, base, note)
        if result is None:
            note(f"{phase}: refused in every round; the stage keeps the database before them")
            continue
        db, spef, lines = result
        accepted.extend(lines)
        accepted_phases.append(phase)
    # The stage's result: the last accepted database, or the start itself
    for suffix in ("odb", "def", "v", "spef"):
        source = os.path.splitext(db)[0] + "." + suffix if suffix != "spef" else spef
        shutil.copy(source, os.path.join(args.stages, f"{args.final}.{suffix}"))
    # Nets that the accepted batches rerouted
    with open(os.path.join(args.reports, f"{args.final}.rerouted"), "w") as out:
        for phase in accepted_phases:
            out.write(open(os.path.join(args.reports, f"power_{phase}.rerouted")).read())
    # Outlines of every accepted change, for the picture
    outlines = {}
    for phase in ("swaps", "downsizes"):
        path = os.path.join(args.reports, f"power_{phase}.changed")
        if os.path.exists(path):
            for line in open(path):
                outlines[line.split()[0].replace("\\", "")] = " ".join(line.split()[1:])
    with open(os.path.join(args.reports, f"{args.final}.boxes"), "w") as out:
        for line in accepted:
            out.write(outlines[line.split()[0]] + "\n")
    with open(os.path.join(args.reports, "accepted.txt"), "w") as out:
        out.write("".join(accepted))
    note(f"accepted: {len(accepted)} changes in {args.final}")


def hold_limit(args, start):
    """Least hold (ps) that a batch may leave in a mode and corner"""
    return max(start - args.hold_slip, min(start, args.hold_floor))


def def_places(path, names):
    """Origins in um of the named components of a DEF"""
    places = {}
    units = 1000.0
    wanted = {name.replace("\\", "") for name in names}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("- ") and ("PLACED" in line or "FIXED" in line):
                words = line.split()
                name = words[1].replace("\\", "")
                if name in wanted:
                    at = words.index("(")
                    places[name] = (float(words[at + 1]) / units, float(words[at + 2]) / units)
            elif line.startswith("END COMPONENTS"):
                break
    return places


def batches(args, phase, chosen, start_db, base, note):
    """Rounds of one batch from start_db; the accepted stage's files, or None"""
    for round_number in range(1, args.rounds + 1):
        stage = f"power_{phase}"
        tag = f"{phase}{round_number}"
        batch = os.path.join(args.reports, f"{tag}.txt")
        lines = [f"{name} {' '.join(chosen[name])}\n" for name in sorted(chosen)]
        with open(batch, "w") as out:
            out.write("".join(lines))
        note(f"{tag}: {len(chosen)} cells")
        text = run(os.path.join(args.flow, "power_apply.tcl"), os.path.join(args.logs, f"apply_{tag}.log"),
                   {"POWER_DB": start_db, "POWER_SELECTED": batch, "POWER_STAGE": stage,
                    "STAGE_DIR": args.stages, "REPORT_DIR": args.reports}, args.threads)
        for line in text.splitlines():
            if line.startswith(("power: ", "route: ")):
                note(f"{tag}: {line}")
        db = os.path.join(args.stages, stage + ".odb")
        spef = os.path.join(args.stages, stage + ".spef")
        result, tables = timing(args, db, spef, tag)
        failing = []
        for key in SESSIONS:
            figures = result[key]
            misses = []
            if key == ("func", "SS") and figures["setup"] < args.setup_floor:
                misses.append(f"setup under {args.setup_floor} ps")
            limit = hold_limit(args, base[key]["hold"])
            if figures["hold"] < limit:
                misses.append(f"hold under {limit:.3f} ps (start {base[key]['hold']:.3f} ps)")
            if figures["electrical"] > base[key]["electrical"]:
                misses.append("electrical violators")
            note("%s: %-5s %s setup %9.3f ps hold %7.3f ps electrical %d%s" % (
                (tag,) + key + tuple(figures[k] for k in ("setup", "hold", "electrical")) +
                (("  MISS: " + "; ".join(misses)) if misses else "",)))
            if misses:
                failing.append(key)
        if not failing:
            note(f"{tag}: accepted")
            return db, spef, lines
        # Culprits: changed cells within the window of the start's worst
        # hold or under the setup floor, changed registers on their clock
        # nets, and changed cells on their data nets
        culprits = set()
        clocks = set()
        for key in failing:
            for name, (setup, hold_in, hold_out, clock, domains) in tables[key].items():
                hold = min(hold_in, hold_out)
                if hold < base[key]["hold"] + args.hold_window or (key == ("func", "SS") and setup < args.setup_floor):
                    if name in chosen:
                        culprits.add(name)
                    if clock != "-":
                        clocks.add(clock)
            culprits.update(name for name in tables[key + ("neighbours",)] if name in chosen)
        for name, (setup, hold_in, hold_out, clock, domains) in tables[("func", "SS")].items():
            if clock in clocks and name in chosen:
                culprits.add(name)
        if not culprits and phase == "downsizes":
            # A rerouted net also couples to its neighbours' wires: the
            # downsized cells that lie within the radius of a cell under
            # the window in a failing session go back.
            critical = set()
            for key in failing:
                for name, (setup, hold_in, hold_out, clock, domains) in tables[key].items():
                    if min(hold_in, hold_out) < base[key]["hold"] + args.hold_window:
                        critical.add(name)
            places = def_places(os.path.splitext(db)[0] + ".def", critical | set(chosen))
            radius = args.coupling_radius
            for name in chosen:
                if name not in places:
                    continue
                x, y = places[name]
                if any(abs(x - cx) <= radius and abs(y - cy) <= radius
                       for cx, cy in (places[c] for c in critical if c in places)):
                    culprits.add(name)
            if culprits:
                note(f"{tag}: {len(culprits)} downsized cells lie within {radius} um of a cell near the misses")
        if not culprits:
            note(f"{tag}: refused with no changed cell near the misses")
            return None
        note(f"{tag}: refused; {len(culprits)} changed cells near the misses are taken out")
        for name in culprits:
            del chosen[name]
    return None



if __name__ == "__main__":
    main()
