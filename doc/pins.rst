Pin and bank plan
=================

The meter uses 196 of the 205 user I/O balls of the LFE5U-85F in the CABGA381 package. Each side of the
device serves one kind of interface, so every bank runs at one voltage. The assignment is in
``constraints/mastiff.lpf``. You can check it against the Trellis database of the installed tools with
``flow/check_pins.py``, which ``make test`` runs.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Side
     - Banks
     - VCCIO
     - I/O standard
     - Balls in bank
     - Balls used
     - Use
   * - Top
     - 0, 1
     - 2.5 V
     - LVCMOS25
     - 27 + 33
     - 53
     - four RGMII ports, MDC, MDIO, PHY reset and interrupt, 25 MHz oscillator
   * - Left
     - 6, 7
     - 1.8 V
     - LVCMOS18
     - 33 + 32
     - 65
     - trie SRAM
   * - Right
     - 2, 3
     - 1.8 V
     - LVCMOS18
     - 34 + 33
     - 65
     - meter SRAM
   * - Bottom
     - 8
     - 3.3 V
     - LVCMOS33
     - 13
     - 13
     - quad-SPI host port, relays, LED chain, host interrupt, flash select

The nine unused balls are B6, E6, B18, A18, B19, A19 and B20 in banks 0 and 1, and D20 and P16 in banks 2
and 3. D20 and P16 are the VREF balls of banks 2 and 3 and are kept free.

Ports and balls
---------------

The top level has one port per signal group, indexed by PHY port where there are four (``rgmii_rxd[4n+3:4n]``
belongs to port n). Ports 0 and 1 form pair A and ports 2 and 3 pair B. Ports 0 and 2 face the upstream router.

.. list-table:: RGMII balls (bank 0 for ports 0 and 1, bank 1 for ports 2 and 3)
   :header-rows: 1

   * - Port
     - RXC
     - RXD[3:0]
     - RX_CTL
     - TXC
     - TXD[3:0]
     - TX_CTL
   * - 0
     - B11
     - B9 B10 A9 C11
     - C10
     - D7
     - E7 C6 C7 E8
     - D6
   * - 1
     - A10
     - C9 E10 D10 A11
     - D9
     - A8
     - C8 B8 A7 E9
     - D8
   * - 2
     - B12
     - B13 A13 A12 C12
     - C13
     - C14
     - A15 E14 D14 A14
     - B15
   * - 3
     - D11
     - D13 E12 D12 E11
     - E13
     - D15
     - B16 A16 E15 C15
     - C16

Each RXC is on a PCLKT ball, so it reaches a global clock buffer without fabric routing. The receive balls of a
port sit next to its RXC, and the transmit balls of ports 0 and 1 are at the left end of bank 0. MDC is on D16,
MDIO on B17, PHY reset on C17 and the PHY interrupt on A17. The 25 MHz oscillator is on A6, which the database
lists as ULC_GPLL1T_IN, the dedicated input of the upper-left PLL.

Both SRAMs use the same order along their side, from the top of the device down: DQ[17:0], BW#[1:0],
A[9:0], CE#, WE#, CLK, ADV/LD#, OE#, A[19:10], BW#[3:2] and DQ[35:18]. This puts the clock near the middle of
the bus. The trie SRAM clock is on G2 and the meter SRAM clock on K20.

.. list-table:: Bank 8 balls
   :header-rows: 1

   * - Ball
     - Configuration function
     - Port
     - Direction
   * - R1
     - D7
     - ``qspi_sclk``
     - in
   * - T1
     - D6
     - ``qspi_cs_n``
     - in
   * - U1, V1, W1, Y2
     - D5, D4, D3, D2
     - ``qspi_io[0]`` to ``qspi_io[3]``
     - in/out
   * - T2, U2
     - SN, CS1N
     - ``relay_inline[0]``, ``relay_inline[1]``
     - out
   * - R3
     - DOUT
     - ``led_latch``
     - out
   * - T3
     - WRITEN
     - ``host_int_n``
     - out
   * - W2
     - MOSI
     - ``led_clk``
     - out
   * - V2
     - MISO
     - ``led_data``
     - out
   * - R2
     - CSSPIN
     - ``flash_cs_n``
     - out, held high

Configuration
-------------

Every bank 8 ball has a configuration function. The device must be configured in x1 master-SPI mode, which
uses only the dedicated MCLK, MOSI (W2), MISO (V2) and CSSPIN (R2). The LED clock and data share W2 and V2,
which is harmless because the LED latch does not pulse during configuration. The latch is on R3 (DOUT/CSON),
which is assumed to stay inactive because no second device is chained. After configuration R2 is driven
high, so the flash stays deselected. The other ten balls carry the host port, the relays and the host
interrupt. ``ecppack`` is run without ``--spimode``, so the bitstream asks for the single-bit fast-read mode.
A quad configuration mode would also use D2 and D3 (Y2 and W1), which carry host port data, so it is not
possible with this plan.

The relay drives are high to energize the relays, which puts the box inline. An unconfigured FPGA leaves them
to the board pull-downs (assumed), so traffic is bypassed until the supervisor arms the box.

I/O settings
------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Drive
     - Slew
     - Pull
   * - RGMII transmit, SRAM address, control, clock and data
     - default of the I/O type
     - fast
     - none
   * - RGMII receive, oscillator
     - input
     -
     - none
   * - MDIO, PHY interrupt
     - default (MDIO)
     - slow
     - up
   * - MDC, PHY reset
     - default
     - slow
     - none
   * - ``qspi_io``
     - 8 mA
     - fast
     - none
   * - ``qspi_cs_n``, ``qspi_sclk``
     - input
     -
     - up, down
   * - relays
     - 8 mA
     - slow
     - none
   * - LEDs, host interrupt, flash select
     - 4 mA
     - slow
     - none

The open flow can set the drive strength only on 3.3 V pins, so the 2.5 V and 1.8 V outputs keep the default
drive of their I/O type.

There is no MDIO master in the design. MDC is held low and MDIO is released to its pull-up, so the PHYs run
on their strap settings (RGMII with the receive clock delay disabled in the PHY, as the RGMII receive budget
requires). The PHY reset is held low for 2^17 oscillator cycles after configuration (13.5 ms nominal, at
least 11.7 ms at the oscillator's fast limit). The PHY interrupt is shown on the LED chain and raises the host interrupt.

Pin check
---------

``flow/check_pins.py`` reads one or more LPF files, later ones overriding earlier ones, together with the port
list of ``rtl/top/mastiff_top.sv``. It fails when:

* a ball is not a user I/O of the package,
* a ball is in a bank that the plan does not give to that port group, or its IO_TYPE does not match the
  bank voltage,
* two ports share a ball,
* a top-level port has no LOCATE or no IO_TYPE, or the LPF places a port that does not exist,
* the oscillator, an RXC, the LED clock and data or the flash select is not on its fixed ball, an RXC is not
  on a PCLKT ball, or the oscillator is not on a PLL input.

``tests/cases/pins_bad.lpf`` moves ``rgmii_rxc[0]`` onto a trie SRAM ball, and ``make test`` requires the
check to fail on it.

.. list-table:: Pin check results
   :header-rows: 1

   * - Input
     - Result
   * - ``constraints/mastiff.lpf``
     - pass, 196 ports on 196 balls in banks 0, 1, 2, 3, 6, 7 and 8
   * - with ``tests/cases/pins_bad.lpf``
     - fail with five errors (wrong bank, wrong voltage, fixed ball moved, ball used twice, not a PCLKT ball)
