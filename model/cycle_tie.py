#!/usr/bin/env python3
import argparse
import os
import shlex
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import riu_ref as model  # noqa: E402

# The edge after the one that accepts START loads the sampler's ready flop (riu_hub_ingress), so
# the bench first sees smp_ready high in cycle 1 of the cycle model
READY_FIRST = 1


# BENCH LOG
def parse_log(path):
    """Return the batches that the bench traced with +cycle_trace, in order, and its verdict."""
    batches = []
    verdict = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "BENCH" and len(words) > 1 and words[1] in ("PASS", "FAIL"):
                verdict = words[1]
                continue
            if words[0] != "TRACE":
                continue
            kind = words[1]
            if kind == "batch":
                fields = dict(zip(words[3::2], words[4::2]))
                current = {
                    "name": words[2],
                    "edge_count": int(fields["edge_count"]),
                    "slice_shift": int(fields["slice_shift"]),
                    "batch_cycles": int(fields["batch_cycles"]),
                    "ready_from": int(fields["ready_from"]),
                    "beats": [], "offer": [], "smp": [], "edge": [], "uniq": [],
                    "edge_ready": "", "uniq_ready": "",
                }
            elif current is None:
                raise ValueError(f"{path}: TRACE {kind} outside a batch")
            elif kind == "beats":
                current["beats"] += [int(word, 16) for word in words[2:]]
            elif kind in ("offer", "smp", "edge", "uniq"):
                current[kind] += [int(word) for word in words[2:]]
            elif kind in ("edge_ready", "uniq_ready"):
                current[kind] += words[2]
            elif kind == "end":
                current["beats"] = current["beats"][:len(current["smp"])]
                batches.append(current)
                current = None
            else:
                raise ValueError(f"{path}: unknown line TRACE {kind}")
    if current is not None:
        raise ValueError(f"{path}: trace of batch {current['name']} not ended")
    return batches, verdict


def levels(text):
    bits = []
    for digit in text:
        value = int(digit, 16)
        bits += [(value >> index) & 1 for index in range(4)]
    return bits


def stimulus_of(batch):
    """The bench's offers and ready levels, in cycles of the cycle model. The trace counts edges from
    the one that first sees smp_ready high, which ends cycle READY_FIRST."""
    offers = list(batch["offer"])
    transfers = batch["smp"]

    # a sampler that still shows the first beat when the batch is armed offered it before the trace
    if len(offers) == len(transfers) - 1:
        offers.insert(0, -(1 << 30))
    if len(offers) != len(transfers):
        raise ValueError(f"batch {batch['name']}: {len(offers)} offers for {len(transfers)} sampler transfers")
    gaps = [0] + [offers[index] - transfers[index - 1] - 1 for index in range(1, len(offers))]

    # ready levels sampled from the edge after arming, which ends cycle READY_FIRST + ready_from
    first = READY_FIRST + batch["ready_from"]
    ready = []
    for text in (batch["edge_ready"], batch["uniq_ready"]):
        bits = levels(text)
        ready.append([1] * first + bits if first >= 0 else bits[-first:])
    return model.Stimulus(first_offer=READY_FIRST + offers[0], gaps=gaps, edge_ready=ready[0],
                          uniq_ready=ready[1])


def first_difference(link, model_times, bench_times):
    for index, (expected, seen) in enumerate(zip(model_times, bench_times)):
        if expected != seen:
            return f"{link} transfer {index} in model cycle {expected}, bench cycle {seen}"
    if len(model_times) != len(bench_times):
        return f"{link}: {len(model_times)} transfers in the model, {len(bench_times)} in the bench"
    return None


def compare(args):
    batches_total = 0
    ties = 0
    faults = 0
    for path in args.logs:
        name = os.path.basename(path)
        batches, verdict = parse_log(path)
        if verdict != "PASS" and not args.any_verdict:
            print(f"{name}: the bench did not pass (verdict {verdict})")
            faults += 1
        if not batches:
            print(f"{name}: no traced batch (the run needs +cycle_trace)")
            faults += 1
        for batch in batches:
            batches_total += 1
            beats = (batch["edge_count"] + 1) // 2
            if len(batch["beats"]) != beats:
                print(f"{name} {batch['name']}: {len(batch['beats'])} sampler beats traced, {beats} expected")
                faults += 1
                continue
            result = model.run_batch(batch["edge_count"], batch["slice_shift"], batch["beats"], words=False)
            figures = model.batch_cycles(result, args.found_stall, stimulus_of(batch), record=True)
            predicted = figures["total"] + args.add_cycles
            notes = []
            if figures["ready_first"] != READY_FIRST:
                notes.append(f"smp_ready first high in model cycle {figures['ready_first']}")
            for link in ("smp", "edge", "uniq"):
                bench_times = [time + READY_FIRST for time in batch[link]]
                difference = first_difference(link, figures[f"{link}_times"], bench_times)
                if difference:
                    notes.append(difference)
            # every transfer must fall in the same cycle too, not only the last
            tie = predicted == batch["batch_cycles"] and not notes
            ties += tie
            print(f"{name} {batch['name']}: BATCH_CYCLES {batch['batch_cycles']}, model {predicted},"
                  f" {'tie' if tie else 'MISMATCH'}{'; ' + '; '.join(notes) if notes else ''}")
    print(f"cycle tie: {ties} of {batches_total} batches tie"
          f"{f', {faults} faults in the logs' if faults else ''}"
          f" (found-key stall {model.RELABEL_FOUND_STALL if args.found_stall is None else args.found_stall}"
          f"{f', model plus {args.add_cycles}' if args.add_cycles else ''})")
    return 0 if ties == batches_total and not faults else 1


# COMMITTED CASES
def check_cases(args):
    """Write every committed case again with the command in its header, and compare."""
    stale = 0
    cases = sorted(entry for entry in os.listdir(args.committed)
                   if os.path.isfile(os.path.join(args.committed, entry, "batch.hex")))
    with tempfile.TemporaryDirectory(dir=args.work) as scratch:
        for case in cases:
            folder = os.path.join(args.committed, case)
            with open(os.path.join(folder, "batch.hex")) as handle:
                header = handle.readline().strip()
            prefix = "// made by python3 model/riu_ref.py "
            if not header.startswith(prefix):
                print(f"{case}: header names no model command: {header}")
                stale += 1
                continue
            argv = shlex.split(header[len(prefix):])
            if "--out" not in argv or argv[argv.index("--out") + 1] != os.path.join("tests/cases/bench", case):
                print(f"{case}: the header's --out is not the case's folder")
                stale += 1
                continue
            argv[argv.index("--out") + 1] = os.path.join(scratch, case)
            with open(os.devnull, "w") as quiet:
                stdout = sys.stdout
                sys.stdout = quiet
                try:
                    model.main(argv)
                finally:
                    sys.stdout = stdout
            written = sorted(os.listdir(os.path.join(scratch, case)))
            committed = sorted(entry for entry in os.listdir(folder) if entry.endswith(".hex"))
            differing = [entry for entry in written if not same_body(os.path.join(folder, entry),
                                                                     os.path.join(scratch, case, entry))]
            if written != committed or differing:
                print(f"{case}: differs from the model's output ({', '.join(differing) or 'files'})")
                stale += 1
    print(f"committed cases: {len(cases) - stale} of {len(cases)} as the model writes them")
    return 1 if stale or not cases else 0


def same_body(first, second):
    if not os.path.isfile(first) or not os.path.isfile(second):
        return False
    with open(first) as one, open(second) as other:
        return one.read().splitlines()[1:] == other.read().splitlines()[1:]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Tie the cycle model to BATCH_CYCLES of bench runs")
    commands = parser.add_subparsers(dest="command", required=True)
    logs = commands.add_parser("compare", help="each traced batch of bench logs against the cycle model")
    logs.add_argument("logs", nargs="+")
    logs.add_argument("--found-stall", type=int, default=None, help="relabel found-key stall of the model")
    logs.add_argument("--add-cycles", type=int, default=0, help="a model this many cycles off, for the self-test")
    logs.add_argument("--any-verdict", action="store_true", help="also tie runs whose bench failed")
    cases = commands.add_parser("cases", help="committed cases against what the model writes now")
    cases.add_argument("--committed", default="tests/cases/bench")
    cases.add_argument("--work", required=True, help="folder for the scratch copies")
    args = parser.parse_args(argv)
    if args.command == "compare":
        return compare(args)
    os.makedirs(args.work, exist_ok=True)
    return check_cases(args)


if __name__ == "__main__":
    sys.exit(main())
