I/O timing budgets
==================

Every external interface is budgeted here at the pins of the FPGA and of the device on the other side. The
figures marked *assumed* come from typical data sheets and the board plan, not from a measurement, and you
must replace them with the figures of the parts that are fitted. nextpnr does not time pad-to-pad or
clock-injection paths, so the FPGA pad and clock-network delays below are assumed too.

The routed figures next to the I/O cells are printed by ``flow/io_paths.py``, which ``make seeds`` runs on the
detailed timing reports of its four seeds. Each figure names the run it comes from. nextpnr gives the arrival
at each register or pad input from the launching clock edge, so a routed figure includes the clock to Q of the
launching register and any LUT on the way. A range runs from the earliest arrival at any connection of the
path to the latest.

Common figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Min
     - Max
     - Source
   * - Output register or ODDR clock to pad (``t_out``)
     - 2.0 ns
     - 4.5 ns
     - assumed
   * - Skew between two outputs of one bank, including trace mismatch (``t_skew``)
     - 
     - 0.5 ns
     - assumed
   * - Pad to input register (``t_in``)
     - 0.5 ns
     - 1.5 ns
     - assumed
   * - Input register setup and hold at its own pin (``t_su``, ``t_h``)
     - 
     - 0.5 ns each
     - assumed
   * - Primary clock injection from a PCLKT ball to an I/O register (``t_inj``)
     - 2.5 ns
     - 4.0 ns
     - assumed
   * - Board trace, each way (``t_board``)
     - 0.6 ns
     - 0.6 ns
     - assumed, also used by the testbench SRAM model

The behavioural I/O models in ``sim/ecp5_models.sv`` use a 3.0 ns output delay and a 1.0 ns input delay, so
that simulation sees the same capture edges as the hardware.

SRAMs
-----

Both SRAMs are 1M x 36 pipelined synchronous SRAMs with no turnaround cycles. The SRAM takes the address on
one clock edge, drives read data after the next edge and takes write data on the edge after that. The
controller registers the address, CE# and WE# in the output registers of the I/O cells, the write data and its
output enable in the output and tristate registers, and captures read data in the input registers. The clock
pin is driven by an ODDR from ``sram_clk``, which lags ``core_clk`` by 270 degrees and so leads it by
L = 2.78 ns at the I/O cells.

.. list-table:: SRAM figures (assumed, for a 200 MHz speed grade)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup of address, control and write data (``t_s``)
     - 1.4 ns
   * - Hold of address, control and write data (``t_hs``)
     - 0.4 ns
   * - Clock to read data valid (``t_co``)
     - 3.2 ns max
   * - Read data hold after the clock (``t_doh``)
     - 1.5 ns min
   * - Clock to output low impedance (``t_clz``)
     - 1.5 ns min
   * - Clock to output high impedance (``t_chz``)
     - 3.0 ns max
   * - OE# to output valid and to high impedance (``t_oev``, ``t_oehz``)
     - 3.0 ns max each

The pipeline is counted in ``core_clk`` edges from the request cycle (cycle 0). The request is registered in
the fabric at edge 1 and in the I/O cells at edge 2. The SRAM takes it at its clock edge 3, which reaches its
pin at 3T - L plus the clock path. Write data leaves the I/O cells at edge 4 and is taken at SRAM edge 5. Read
data comes out after SRAM edge 4 and is captured in the input registers at edge 5, then registered once in the
fabric at edge 6, which gives the fixed latency of six cycles (``SRAM_RD_LATENCY``). A free cycle at a change
of direction (below) only delays the request, so the latency stays at six cycles.

Address, control and write data launch from the same kind of I/O register as the clock ODDR, so their pad
delays cancel at the SRAM except for ``t_skew``. With T = 11.11 ns:

.. list-table:: SRAM slack
   :header-rows: 1

   * - Check
     - Arithmetic
     - Slack
   * - Address and write data setup at the SRAM
     - T - L - t_skew - t_s = 11.11 - 2.78 - 0.5 - 1.4
     - 6.43 ns
   * - Address and write data hold at the SRAM
     - L - t_skew - t_hs = 2.78 - 0.5 - 0.4
     - 1.88 ns
   * - Read data setup at the input register (edge 5)
     - T + L - (t_out,max + 2 t_board + t_co + t_in,max + t_su) = 11.11 + 2.78 - 10.9
     - 2.99 ns
   * - Read data hold at the input register (edge 5)
     - t_out,min + 2 t_board + t_doh + t_in,min - L - t_h = 5.2 - 2.78 - 0.5
     - 1.92 ns

A lead of L balances the SRAM hold against the read hold. A larger lead gives the SRAM more hold and the read
capture less, and at L = 4.7 ns the read hold is gone. With no shift at all the address would change on the
edge that clocks the SRAM, leaving its hold to the board skew.

The SRAM drives the data pins for a read from t_clz after SRAM edge 4 until t_chz after SRAM edge 5. The
FPGA drives write data for exactly one core cycle, from edge 4 to edge 5 of its request, and its tristate
registers switch with the same delay as the data registers. At the SRAM pins the FPGA drive therefore starts
and ends L after an SRAM clock edge, give or take t_skew. At the FPGA pins the SRAM drive arrives 2 t_board
later than at the SRAM pins, measured against the FPGA's own drive.

A change of direction in consecutive request cycles makes both drivers overlap. After a read the SRAM turns
off t_chz after the edge at which the FPGA starts to drive L later. After a write the SRAM turns on t_clz
after the edge at which the FPGA stops driving L later. Every requester therefore leaves one free cycle at
each change of direction, which moves the next driver a whole period away.

.. list-table:: Data bus at a change of direction
   :header-rows: 1

   * - Sequence
     - At the SRAM pins
     - At the FPGA pins
   * - Read, then write in the next cycle
     - overlap t_chz - L + t_skew = 0.72 ns
     - overlap t_chz - L + 2 t_board + t_skew = 1.92 ns
   * - Write, then read in the next cycle
     - overlap L - t_clz + t_skew = 1.78 ns
     - overlap L - t_clz - 2 t_board + t_skew = 0.58 ns
   * - Read, free cycle, write
     - gap T + L - t_chz - t_skew = 10.39 ns
     - gap T + L - t_chz - 2 t_board - t_skew = 9.19 ns
   * - Write, free cycle, read
     - gap T - L + t_clz - t_skew = 9.33 ns
     - gap T - L + t_clz + 2 t_board - t_skew = 10.53 ns

The simulation has no skew, and it shows overlaps of 1.42 ns (read, then write) and 1.28 ns (write, then read)
on the design without the free cycle. The cost of the free cycles in SRAM bandwidth is derived in the SRAM
accesses budget of the specification.

OE# stays tied low, because it cannot replace the free cycle. After a read the data must stay on the bus until
capture edge 5, which is also where the next write data leaves, and the outputs then need up to t_oehz to turn
off. Before a read OE# could fall only once the FPGA has released the bus, and the data would then arrive
t_oev later, past the setup of the capture edge.

.. list-table:: Routed arrival at the SRAM I/O cells (release 1.0 run, seeds 1 to 4)
   :header-rows: 1

   * - Path
     - Connections per controller
     - Trie SRAM
     - Meter SRAM
     - Budget
   * - Request and write data registers to the address, CE#, WE# and data output registers
     - 58
     - 0.84 ns to 4.05 ns
     - 0.84 ns to 3.83 ns
     - one core cycle, 11.11 ns
   * - Write enable to the tristate registers
     - 36
     - 1.47 ns to 4.13 ns
     - 1.72 ns to 4.26 ns
     - one core cycle
   * - Capture registers to the ``rd_data`` register
     - 36
     - 1.91 ns to 4.03 ns
     - 1.33 ns to 2.75 ns
     - one core cycle

These paths are register to register with at most one LUT, and nextpnr checks them against the core clock.
The latest arrival, 4.26 ns, leaves 6.85 ns of the core cycle for the setup of the I/O register.

RGMII receive
-------------

Each PHY sends RXC with DDR data, the low nibble on the rising edge, and runs with its internal RX delay off
(a strap of the PHY), so that RXD and RX_CTL change on the RXC edges at the pins. The IDDRX1F cells are clocked
by RXC through its PCLKT ball and a primary clock buffer, so the clock reaches them ``t_inj`` after the pin,
while the data take only ``t_in``. This lag puts the capture edge inside the data eye without any delay in the
PHY. Every RXD and RX_CTL input passes through a DELAYG of 18 taps (``RX_DELAY_TAPS`` in the receiver), which
moves the capture edge to the centre of the eye.

.. list-table:: Receive delay figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Data to RXC skew at the PHY pins, RX delay off (TskewT)
     - -0.5 ns to +0.5 ns
     - RGMII Version 2.0, section 3 (Timing Specifics)
   * - Data setup and hold around RXC at the receiver, RX delay on (TsetupR, TholdR)
     - 1.0 ns each, min
     - RGMII Version 2.0, section 3
   * - RXC duty cycle at 1000 Mb/s (Duty_G)
     - 45% to 55%
     - RGMII Version 2.0, section 3
   * - Skew between RXC and a data line on the board
     - 0.2 ns
     - assumed
   * - Clock lag at the I/O cell (``t_inj - t_in``) at the fast and slow corner
     - 2.0 ns, 2.5 ns
     - assumed, from the common figures
   * - Delay per tap at the fast, typical and slow corner
     - 20 ps, 25 ps, 30 ps
     - assumed
   * - Mismatch between the clock path and a data path at one corner (``m``)
     - 0.2 ns
     - assumed

The clock injection, the pad delay and the delay line share the die, the bank supply and the temperature, so
they are taken at the same corner. A delay of N taps puts the capture point at 2.0 - 0.020 N ns after the pin
edge at the fast corner and at 2.5 - 0.030 N ns at the slow corner.

With the RX delay off, the data change within 0.5 ns plus 0.2 ns of board skew of each edge at the FPGA pins.
The shortest half period is 45% of 8 ns, 3.6 ns, so the data are valid from 0.7 ns to 2.9 ns after each pin
edge. The capture point must lie at least ``t_su + m`` (0.7 ns) inside both ends, between 1.4 ns and 2.2 ns,
and N = 18 centres the two corners on 1.8 ns.

With the RX delay on, RXC is centred in the eye at the pins and the data are valid from 1.0 ns before to 1.0 ns
after each edge. The capture point must then lie within 0.3 ns of the pin edge, which needs N = 90 to take
back the whole clock lag. The corner spread of the 90 taps (1.8 ns to 2.7 ns) then nearly fills the window.

.. list-table:: RGMII receive slack
   :header-rows: 1

   * - Arrangement
     - Corner
     - Capture point after the pin edge
     - Setup slack
     - Hold slack
   * - RX delay off, 18 taps (used)
     - fast
     - 2.0 - 0.36 = 1.64 ns
     - 1.64 - 0.7 - 0.7 = 0.24 ns
     - 2.9 - 1.64 - 0.7 = 0.56 ns
   * - RX delay off, 18 taps (used)
     - slow
     - 2.5 - 0.54 = 1.96 ns
     - 1.96 - 0.7 - 0.7 = 0.56 ns
     - 2.9 - 1.96 - 0.7 = 0.24 ns
   * - RX delay on, 90 taps
     - fast
     - 2.0 - 1.80 = +0.20 ns
     - 1.0 + 0.20 - 0.7 = 0.5 ns
     - 1.0 - 0.20 - 0.7 = 0.1 ns
   * - RX delay on, 90 taps
     - slow
     - 2.5 - 2.70 = -0.20 ns
     - 1.0 - 0.20 - 0.7 = 0.1 ns
     - 1.0 + 0.20 - 0.7 = 0.5 ns

The RX delay off gives the larger margin, 0.24 ns at the worst corner against 0.1 ns, and it is used. Both
margins are under a few tenths of a nanosecond, and every figure in them except the RGMII limits is assumed.
The margin of 0.24 ns depends most on the clock lag, and a lag 0.24 ns shorter than assumed would use up the
setup slack at the fast corner. The zero-hold mode of the vendor cancels the clock injection with 59 taps,
about 1.5 ns, which suggests that the assumed lag is pessimistic. With a lag of 1.5 ns the capture point needs
N = 0 (1.5 ns, 0.1 ns of setup slack). You must measure the receive eye on the board before the tap count is
final. If ``t_inj`` and ``t_in`` were taken at opposite corners, the capture point would spread over 2.5 ns,
more than the window of either arrangement, and no fixed delay would close.

nextpnr does not time the pad, the clock network or the delay line, and its report gives no delay for the
global clock nets, so every figure of the capture window above is assumed. The only routed figures at these
I/O cells are the paths from the IDDRX1F outputs to the first fabric registers, which nextpnr times within the
receive clock domains. They reach 48 registers over the four ports, directly or through one LUT.

.. list-table:: Routed arrival after the receive I/O cells (release 1.0 run)
   :header-rows: 1

   * - Path
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Budget
   * - IDDRX1F outputs to the first fabric registers
     - 1.21 ns to 3.59 ns
     - 1.21 ns to 3.63 ns
     - 1.18 ns to 4.02 ns
     - 1.38 ns to 3.72 ns
     - one RXC period, 8 ns

nextpnr-ecp5 merges each DELAYG into the I/O logic of its pin, next to the IDDRX1F, and writes the tap
count into the 7-bit ``DELAY.DEL_VALUE`` word that the Trellis database has for every I/O logic site of
banks 0 and 1. The DELAYG input must come straight from a pin that is locked to a site. A numeric
``DEL_VALUE`` is used as given. For the named ``DEL_MODE`` values nextpnr writes its own tap counts (39
for ``SCLK_CENTERED``, 50 for ``SCLK_ALIGNED``, 59 for ``SCLK_ZEROHOLD``), and the design does not use them.
``flow/check_ioff.py`` fails unless every RXD and RX_CTL pin has its IDDRX1F and 18 taps in one I/O cell.

The simulation has no clock network. The IDDRX1F model in ``sim/ecp5_models.sv`` therefore takes each sample
2,250 ps (``ECP5_IO_INJECTION_PS``, the typical lag) after the SCLK edge at its pin, and the DELAYG model
delays the data by 25 ps a tap. The PHY models of the top-level testbench run with the RX delay off, so the
simulation captures at 1.8 ns after the pin edge, the typical point of the hardware. The IDDRX1F model stops
the run when its input changes within 700 ps (``ECP5_IO_WINDOW_PS``, ``t_su + m``) of a sample, which catches
a PHY left with its RX delay on or a tap count far from 18 (90 taps, for example).

RGMII transmit
--------------

TXD and TX_CTL leave through ODDRX1F cells clocked by ``tx_clk``, and TXC through an ODDRX1F clocked by
``tx_clk90``, so TXC reaches the pins a quarter period (2.0 ns) after the data. The PHY must have its internal
TX delay turned off.

.. list-table:: RGMII transmit at the PHY pins
   :header-rows: 1

   * - Check
     - Arithmetic
     - Slack against 1.0 ns (RGMII, assumed PHY figure)
   * - Setup
     - 2.0 - t_skew - 0.2 (PLL output phase error, assumed)
     - 0.3 ns
   * - Hold
     - 4.0 - 2.0 - t_skew - 0.2
     - 0.3 ns

The ODDRX1F cells take both data inputs on the rising edge of ``tx_clk``, so the fabric paths to them have one
transmit clock period. nextpnr times them within ``tx_clk``.

.. list-table:: Routed arrival before the transmit I/O cells (release 1.0 run, 40 connections)
   :header-rows: 1

   * - Path
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Budget
   * - Fabric to the TXD and TX_CTL ODDRX1F inputs
     - 1.00 ns to 2.49 ns
     - 1.05 ns to 2.58 ns
     - 1.08 ns to 2.41 ns
     - 1.05 ns to 2.63 ns
     - one ``tx_clk`` period, 8 ns

Quad-SPI
--------

The host uses SPI mode 0 at up to 50 MHz. The target launches read data on the rising SCLK edge and the host
samples it on the following rising edge, a full period (20 ns) later. Counted from 0 at the first rising edge
after CS_N falls, nibble j of word k leaves on edge 13 + 8k + j. SCLK enters on R1, which has no clock
function, and reaches a global buffer through the fabric.

The four read data registers sit in the output registers of the IO[3:0] I/O cells, with a clock enable for
the data phase. The output enable is still a single fabric register that drives all four pads, because the
target has one ``io_oe`` output and an I/O cell can only take a register that drives its own pad alone. The
register holds the inverted enable, so the tristate inputs of the pads hang straight off it with no LUT in
between. The enable matters only for nibble 0 of the first word of each read, which leaves on the same edge
that turns the pads on.

.. list-table:: Quad-SPI read path (50 MHz, 20 ns)
   :header-rows: 1

   * - Part
     - Read data
     - Output enable
     - Source
   * - SCLK pad to the global buffer and the register clock
     - 4.0 ns
     - 4.0 ns
     - assumed
   * - Fabric register clock to Q
     - 
     - 0.5 ns
     - assumed
   * - Fabric register to the IO pad
     - 
     - 1.91 ns
     - routed, worst of the four seeds of the release 1.0 run (it includes the clock to Q once more)
   * - Register clock to pad (``t_out``)
     - 4.5 ns
     - 4.5 ns
     - assumed
   * - Board, both ways
     - 1.2 ns
     - 1.2 ns
     - assumed
   * - Host input setup
     - 3.0 ns
     - 3.0 ns
     - assumed
   * - Slack
     - 7.3 ns
     - 4.9 ns
     -

.. list-table:: Quad-SPI read slack before and after the move
   :header-rows: 1

   * - Path
     - Fabric registers
     - Read data in the I/O cells
   * - Nibble 0 of the first word of each read (output enable)
     - 1.3 ns (through an inverter, routed 5.53 ns, seed 1 of the first full place and route)
     - 4.9 ns (routed, the release 1.0 run)
   * - Every other nibble (read data)
     - 1.9 ns (routed 4.87 ns, seed 1 of the first full place and route)
     - 7.3 ns

The host hold is met by the shortest path, t_out,min plus the board, 3.2 ns even with no SCLK delay at all,
against a hold of 1.0 ns (assumed). Without the inverter the routed path from the enable register to the
tristate inputs of the four pads is 1.08 to 1.91 ns on the four seeds of the release 1.0 run, which
leaves the output enable 4.9 ns. It would gain as much as the read data only if each pad had its own tristate
register in its I/O cell, sharing the clock enable of the read data and the CS_N clear.

The logic that loads the read data registers and their clock enable is timed by nextpnr within ``qspi_sclk``.
It arrives at 6.13 to 9.13 ns on the four seeds of the release 1.0 run, against a period of 20 ns.

Write data from the host is sampled on the rising edge inside the FPGA, half a period after the host launches
it on the falling edge. The host data then has 10 ns minus its own clock-to-out, and the SCLK injection delay
adds to its hold.

Hold
----

nextpnr-ecp5 computes the earliest arrival of every path but reports only setup. ``flow/check_hold.py`` reads
the earliest arrival at every endpoint that is launched and captured on the same clock edge from the detailed
timing report of a routed design, and takes the hold time of the placed cell's pin from the speed 8 timing
database (0.232 ns for a slice data input, 0.116 ns for a clock enable, up to 0.323 ns for an EBR port). It
allows 0.3 ns of clock skew (assumed), because nextpnr does not model the clock network. ``flow/pnr.sh`` runs it
on every place and route, and ``make seeds`` fails if it fails on any seed. It prints the worst slack of each
clock, and the worst slack in the fabric and at the I/O cells.

.. list-table:: Hold of the release 1.0 run (0.3 ns of assumed clock skew)
   :header-rows: 1

   * - Seed
     - Endpoints passed
     - Failed
     - Worst slack in the fabric
     - Worst slack at the I/O cells
   * - 1
     - 75,739
     - 0
     - 0.108 ns
     - 0.042 ns
   * - 2
     - 75,739
     - 0
     - 0.108 ns
     - 0.042 ns
   * - 3
     - 75,739
     - 0
     - 0.108 ns
     - 0.042 ns
   * - 4
     - 75,739
     - 0
     - 0.108 ns
     - 0.042 ns

In the fabric the worst endpoint of every seed is a flip-flop fed from its neighbour in the same slice, with an
earliest arrival of 0.639 ns against a hold of 0.231 ns. At the I/O cells it is the data input of an RGMII
receive IDDRX1F, fed inside its own I/O cell with an earliest arrival of 0.600 ns against a hold of 0.258 ns.
The data of that register come from the pin, so its real hold margin is the receive window budgeted above.

Three things remain unchecked. The skew of the global clock network is only the assumed 0.3 ns. nextpnr gives
one route delay for each connection, so the earliest arrival uses the same route delay as setup. Paths between
two clocks are bounded from above only, by the crossing check, because each of them ends in a synchronizer or a
held value. At the I/O cells, hold is covered by the budgets above: the SRAM address and data hold at the SRAM
and the read data hold at the input register, the RGMII receive window and transmit timing, and the host hold
of the quad-SPI port.
