#!/usr/bin/env python3
# Resource use per unit

import fnmatch
import json
import sys
from collections import Counter

# Units of the requirements' table: name, count, LUTs each, RAMs each, instance patterns
UNITS = [
    ("RGMII MAC, IPv4 parser, port counters", 4, 2800, 4,
     ["pair_?.up_mac*", "pair_?.prot_mac*", "pair_?.up_tx_mac*", "pair_?.prot_tx_mac*", "pair_?.parser*",
      "pair_?.*counters*", "pair_?.descriptor_fifo*", "pair_?.up_rx_reset*", "pair_?.prot_rx_reset*"]),
    ("Cut-through hold buffer and forwarder", 2, 2000, 4, ["pair_?", "pair_?.*"]),
    ("Rule classifier", 2, 2400, 0, ["core.lookup.u_classifier*"]),
    ("Trie walker, first levels in block RAM", 2, 5500, 16,
     ["core.lookup", "core.lookup.u_src_walker*", "core.lookup.u_dst_walker*", "core.lookup.g_port*"]),
    ("SRAM controller and arbiter", 2, 1400, 2, ["trie_sram*", "meter_sram*", "core.lookup.u_arbiter*"]),
    ("Meter and counter engine with hazard forwarding", 1, 6500, 8, ["core.meter*"]),
    ("Refill and aging walker", 1, 2500, 4, ["core.refill*"]),
    ("Register bus, shadow-table commit, counter harvest", 1, 3500, 10,
     ["core", "core.registers*", "core.commit*", "host_port*"]),
    ("Dropped-header sampler, 1,024 x 64 bytes", 1, 1800, 32, ["*sampler*"]),
    ("Supervisor, clocks, LED chain and top level", 0, 0, 0, ["*"]),
]

CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B"]


def instance_path(module_name):
    path = module_name.split("$", 1)[1] if "$" in module_name else module_name
    return "" if path == "mastiff_top" else path.removeprefix("mastiff_top.")


def unit_of(path):
    # Match the deepest-listed rule first, then the catch-alls
    for index, (_, _, _, _, patterns) in enumerate(UNITS):
        if any(fnmatch.fnmatchcase(path, pattern) for pattern in patterns):
            return index
    return len(UNITS) - 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_use.py HIERARCHICAL_JSON OUTPUT_RST")
    with open(sys.argv[1]) as handle:
        modules = json.load(handle)["modules"]
    if "mastiff_top" not in modules:
        sys.exit("unit_use: FAIL, mastiff_top is not in the netlist")

    # Count each instance's own cells, submodules left out
    totals = [Counter() for _ in UNITS]
    instances = 0
    for name, module in modules.items():
        if name != "mastiff_top" and not name.split("$")[-1].startswith("mastiff_top"):
            continue
        instances += 1
        own = Counter(cell["type"] for cell in module["cells"].values() if cell["type"] in CELLS)
        totals[unit_of(instance_path(name))].update(own)
    if instances < 10:
        sys.exit(f"unit_use: FAIL, only {instances} instances; synthesize with the hierarchy kept")

    # Write the table
    lines = [".. list-table:: Resource use per unit against the requirements' estimates",
             "   :header-rows: 1", "",
             "   * - Unit", "     - Estimate, LUTs", "     - LUT4", "     - CCU2C", "     - DPR16X4",
             "     - LUT equivalents", "     - Flip-flops", "     - Estimate, EBRs", "     - EBRs"]
    grand = Counter()
    for (name, count, luts, rams, _), use in zip(UNITS, totals):
        grand.update(use)
        equivalents = use["LUT4"] + 2 * use["CCU2C"] + 6 * use["TRELLIS_DPR16X4"]
        estimate_luts = f"{count} x {luts:,}" if count else "-"
        estimate_rams = f"{count} x {rams}" if count else "-"
        lines += [f"   * - {name}", f"     - {estimate_luts}", f"     - {use['LUT4']:,}", f"     - {use['CCU2C']:,}",
                  f"     - {use['TRELLIS_DPR16X4']:,}", f"     - {equivalents:,}", f"     - {use['TRELLIS_FF']:,}",
                  f"     - {estimate_rams}", f"     - {use['DP16KD']}"]
    equivalents = grand["LUT4"] + 2 * grand["CCU2C"] + 6 * grand["TRELLIS_DPR16X4"]
    lines += ["   * - total", "     - 48,100", f"     - {grand['LUT4']:,}", f"     - {grand['CCU2C']:,}",
              f"     - {grand['TRELLIS_DPR16X4']:,}", f"     - {equivalents:,}", f"     - {grand['TRELLIS_FF']:,}",
              "     - 114", f"     - {grand['DP16KD']}"]
    if grand["MULT18X18D"] or grand["ALU54B"]:
        lines.append(f"\nMultipliers: {grand['MULT18X18D']}, ALUs: {grand['ALU54B']}")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"unit_use: {instances} instances in {len(UNITS)} units")


main()
