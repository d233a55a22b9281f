#!/usr/bin/env python3
# Scan flush on a broken chain

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from scan_flush import plain_name, read_order  # noqa: E402


def say(text):
    print(f"broken_chain: {text}", flush=True)


def si_span(text, instance):
    """Return the start, end and net of the SI connection of one instance."""
    name = re.escape("\\" + instance + " ") if re.search(r"[^A-Za-z0-9_]", instance) else re.escape(instance)
    match = re.search(rf"\s{name}\s*\((.*?)\);", text, re.S)
    if not match:
        raise ValueError(f"instance {instance} not found")
    pin = re.search(r"\.SI\((.*?)\)", match.group(1), re.S)
    if not pin:
        raise ValueError(f"instance {instance} has no SI connection")
    start = match.start(1) + pin.start(1)
    return start, start + len(pin.group(1)), pin.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description="Skip one scan flop of a chain and check that the flush fails that chain alone.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="chain order report of the netlist")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=100, help="flop whose SI is moved, counted from 0")
    parser.add_argument("--build", type=Path, default=ROOT / "build/scan/broken")
    args = parser.parse_args()

    try:
        order = read_order(args.chains)
        if args.chain not in order or not 0 < args.position < len(order[args.chain]):
            raise ValueError(f"chain {args.chain} has no flop {args.position}")
        flop = order[args.chain][args.position]
        skipped = order[args.chain][args.position - 1]
        text = args.netlist.read_text()

        # Move the SI pin onto the net that feeds the flop before it
        start, end, old = si_span(text, flop)
        _, _, new = si_span(text, skipped)
    except (OSError, ValueError) as error:
        print(f"BROKEN CHAIN FAIL: {error}", flush=True)
        return 1
    args.build.mkdir(parents=True, exist_ok=True)
    broken = args.build / args.netlist.name
    broken.write_text(text[:start] + new + text[end:])
    say(f"{plain_name(flop)}: SI moved from {old} to {new}, so chain {args.chain} skips {plain_name(skipped)}")

    # Flush the broken netlist
    command = [sys.executable, str(ROOT / "scripts/scan_flush.py"), "--netlist", str(broken),
               "--chains", str(args.chains), "--build", str(args.build / "flush")]
    say("run " + " ".join(command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    print(result.stdout, end="", flush=True)

    # Judge the outcome
    wrong = {int(chain): int(bits) for chain, bits in
             re.findall(r"^\s*scan: chain (\d+) length \d+ parity \d: (\d+) of \d+ bits wrong", result.stdout, re.M)}
    if result.returncode != 1 or "SCAN FLUSH FAIL: a chain did not pass the pattern" not in result.stdout:
        print("BROKEN CHAIN FAIL: the flush did not fail on the pattern", flush=True)
        return 1
    if not wrong.get(args.chain) or any(bits for chain, bits in wrong.items() if chain != args.chain):
        print(f"BROKEN CHAIN FAIL: expected wrong bits on chain {args.chain} alone, found {wrong}", flush=True)
        return 1
    print(f"BROKEN CHAIN PASS: the flush fails chain {args.chain} alone", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
