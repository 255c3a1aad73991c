"""Write a broken copy of a netlist, to see the scan checks fail on it."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from scan_chains import Netlist, trace_all  # noqa: E402


def replace_pin(text, instance, pin, net):
    """Reconnect one pin of one instance; the instance must appear once."""
    start = re.search(rf"\s\\?{re.escape(instance)}\s+\(", text).start()
    end = text.index(");", start)
    body = text[start:end]
    new_body, count = re.subn(rf"\.{pin}\(((?:\\\S+\s)|[^()\s]*)\s*\)", lambda match: f".{pin}({net})", body)
    if count != 1:
        raise SystemExit(f"{instance}: pin {pin} found {count} times")
    return text[:start] + new_body + text[end:]


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else f"\\{net} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--skip-flop", nargs=2, metavar=("CHAIN", "POSITION"), type=int,
                        help="stitch the chain past one flop, one flop shorter than reported")
    parser.add_argument("--free-bank-reads", metavar="PREFIX",
                        help="tie test_mode low at every cell under PREFIX that reads it")
    parser.add_argument("--drop-lockup", metavar="CHAIN", type=int,
                        help="take the chain's first lockup latch out and join its D and Q nets")
    parser.add_argument("--tie-gate-tail", metavar="CHAIN", type=int,
                        help="tie the chain tail pin (A) of the chain's scan_en gate low")
    parser.add_argument("--tie-gate-enable", metavar="CHAIN", type=int,
                        help="tie the scan_en pin (B) of the chain's scan_en gate high")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    netlist = Netlist(arguments.netlist)
    netlist.index({"fakeregfile_128x64": {"rdata_out"}})
    chains = trace_all(netlist, {})

    if arguments.skip_flop:
        chain, position = arguments.skip_flop
        elements = chains[chain].elements
        skipped = chains[chain].flops[position]
        index = elements.index(("flop", skipped))
        kind, following = elements[index + 1]
        text = replace_pin(text, following, "SI" if kind == "flop" else "D",
                           escaped(netlist.pin_net(skipped, "SI")))
        print(f"chain {chain}: {following} now follows the element before {skipped}")

    if arguments.drop_lockup is not None:
        chain = arguments.drop_lockup
        elements = chains[chain].elements
        latch = chains[chain].latches[0]
        index = elements.index(("latch", latch))
        kind, following = elements[index + 1]
        text = replace_pin(text, following, "SI" if kind == "flop" else "D",
                           escaped(netlist.pin_net(latch, "D")))
        text, count = re.subn(rf"^\s*\w+\s+\\?{re.escape(latch)}\s+\(.*?\);\n", "", text, flags=re.S | re.M)
        if count != 1:
            raise SystemExit(f"{latch}: found {count} times")
        print(f"chain {chain}: lockup latch {latch} taken out, {following} follows its D net")

    if arguments.tie_gate_tail is not None:
        chain = arguments.tie_gate_tail
        gate = chains[chain].gate
        if gate is None:
            raise SystemExit(f"chain {chain}: no scan_en gate")
        text = replace_pin(text, gate, "A", "1'b0")
        print(f"chain {chain}: {gate} A tied low")

    if arguments.tie_gate_enable is not None:
        chain = arguments.tie_gate_enable
        gate = chains[chain].gate
        if gate is None:
            raise SystemExit(f"chain {chain}: no scan_en gate")
        text = replace_pin(text, gate, "B", "1'b1")
        print(f"chain {chain}: {gate} B tied high")

    if arguments.free_bank_reads:
        tree = {"test_mode"}
        pending = ["test_mode"]
        while pending:
            for instance, pin in netlist.loads.get(pending.pop(), []):
                if netlist.instances[instance][0].startswith("BUF"):
                    output = netlist.pin_net(instance, "Y")
                    tree.add(output)
                    pending.append(output)
        changed = 0
        for instance, (cell, pins) in netlist.instances.items():
            if not instance.startswith(arguments.free_bank_reads):
                continue
            for pin, nets in pins.items():
                if nets and nets[0] in tree:
                    text = replace_pin(text, instance, pin, "1'b0")
                    changed += 1
        print(f"{changed} pins under {arguments.free_bank_reads} no longer see test_mode")
        if not changed:
            raise SystemExit("nothing changed")

    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
