#!/usr/bin/env python3
"""Check that the SRAM, RGMII and quad-SPI pin registers were packed into the I/O cells."""

import json
import re
import sys

# Receive delay in taps, the RX_DELAY_TAPS of the RGMII receiver
RX_DELAY_TAPS = 18

# port name pattern, what its I/O cell must hold and which of its ports must be used
DDR = {"MODE": "IDDRX1_ODDRX1"}
RULES = [
    (r"(trie|meter)_sram_dq\[\d+\]", "sram data",
     {"FF.INREGMODE": "FF", "OUTREG.OUTREGMODE": "FF", "TSREG.OUTREGMODE": "FF"}, ("INFF", "TXDATA0", "TSDATA0")),
    (r"(trie|meter)_sram_(addr\[\d+\]|ce_n|we_n)", "sram output", {"OUTREG.OUTREGMODE": "FF"}, ("TXDATA0",)),
    (r"(trie|meter)_sram_clk", "sram clock", DDR, ("TXDATA0", "TXDATA1")),
    (r"rgmii_(rxd\[\d+\]|rx_ctl\[\d+\])", "rgmii receive", dict(DDR, **{"DELAY.DEL_VALUE": RX_DELAY_TAPS}),
     ("RXDATA0", "RXDATA1")),
    (r"rgmii_(txd\[\d+\]|tx_ctl\[\d+\]|txc\[\d+\])", "rgmii transmit", DDR, ("TXDATA0", "TXDATA1")),
    (r"qspi_io\[\d+\]", "qspi read data", {"OUTREG.OUTREGMODE": "FF"}, ("TXDATA0",)),
]


def setting(value):
    """Read a cell setting, which nextpnr writes as a bit string, a decimal string or a word."""
    if isinstance(value, int):
        return value
    if len(value) >= 7 and set(value) <= {"0", "1"}:
        return int(value, 2)
    if value.isdigit():
        return int(value)
    return value


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_ioff.py PACKED_JSON")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))
    cells = module["cells"]

    # Name every net bit after the top-level port it belongs to
    port_of_net = {}
    for name, net in module["netnames"].items():
        if "." in name or "$" in name:
            continue
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                port_of_net[bit] = "%s[%d]" % (name, index) if len(bits) > 1 else name

    # Find the I/O logic cell that drives or reads each pad
    logic_of_net = {}
    for name, cell in cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            for port in ("IOLDO", "IOLTO", "PADDI", "DI"):
                for bit in cell["connections"].get(port, []):
                    logic_of_net.setdefault(bit, cell)

    counts = {}
    errors = []
    for name, cell in sorted(cells.items()):
        if cell["type"] != "TRELLIS_IO":
            continue
        pad = cell["connections"].get("B", [None])[0]
        port = port_of_net.get(pad)
        if port is None:
            errors.append("%s: pad net has no top-level port name" % name)
            continue
        for pattern, kind, wanted, used in RULES:
            if not re.fullmatch(pattern, port):
                continue
            logic = None
            for link in ("IOLDO", "IOLTO", "O"):
                for bit in cell["connections"].get(link, []):
                    logic = logic or logic_of_net.get(bit)
            if logic is None:
                errors.append("%s (%s): no register in the I/O cell" % (port, kind))
                break
            params = logic["parameters"]
            for key, value in wanted.items():
                found = params.get(key)
                if isinstance(value, int) and found is not None:
                    found = setting(found)
                if found != value:
                    errors.append("%s (%s): %s is %s, expected %s" % (port, kind, key, found, value))
            for link in used:
                if not logic["connections"].get(link):
                    errors.append("%s (%s): I/O cell port %s unused" % (port, kind, link))
            counts[kind] = counts.get(kind, 0) + 1
            break

    # Every register placed at the pins must be gone from the fabric, and so must every delay
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF" and re.search(r"_sram\..*(address_reg|enable_reg|data_reg|tristate_reg|capture_reg)", name):
            errors.append("%s: left in the fabric" % name)
        # match the read registers themselves, not the cells that yosys names after the nets feeding them
        if cell["type"] == "TRELLIS_FF" and re.search(r"host_port\.read_nibble(\[\d+\])?(_TRELLIS_FF_Q(_\d+)?)?$", name):
            errors.append("%s: left in the fabric" % name)
        if cell["type"] in ("DELAYG", "DELAYF"):
            errors.append("%s: delay not merged into an I/O cell" % name)

    expected = {"sram data": 72, "sram output": 44, "sram clock": 2, "rgmii receive": 20, "rgmii transmit": 24,
                "qspi read data": 4}
    for kind, number in expected.items():
        print("check_ioff: %-15s %3d of %3d pins registered in the I/O cell" % (kind, counts.get(kind, 0), number))
        if counts.get(kind, 0) != number:
            errors.append("%s: %d pins found, %d expected" % (kind, counts.get(kind, 0), number))

    print("check_ioff: rgmii receive input delay of %d taps required on every pin" % RX_DELAY_TAPS)

    for error in errors:
        print("FAIL " + error)
    if errors:
        print("check_ioff: %d errors" % len(errors))
        return 1
    print("check_ioff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
