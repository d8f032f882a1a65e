Clock and reset plan
====================

Clocks
------

The design has eight clock domains: the seven that the requirements name and the on-chip oscillator, which
keeps the fail-open supervisor running when the board oscillator or a PLL fails. Both PLLs take the 25 MHz
board oscillator on A6, the dedicated input of the upper-left PLL, where the transmit PLL is placed. The core
PLL is placed in the lower-left corner and gets the oscillator through the global clock network.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Used by
   * - ``rgmii_rxc[0..3]``
     - 125 MHz
     - PHY RXC on a PCLKT ball
     - RGMII receive, parser, receive counters, hold buffer write
   * - ``tx_clk``
     - 125 MHz
     - transmit PLL, CLKOP
     - forwarders, RGMII transmit, return FIFO read
   * - ``tx_clk90``
     - 125 MHz, 90 degrees late
     - transmit PLL, CLKOS
     - TXC output cells only
   * - ``core_clk``
     - 90 MHz
     - core PLL, CLKOP
     - lookup, meter engine, refill walker, register file, commit, SRAM controllers
   * - ``sram_clk``
     - 90 MHz, 270 degrees late
     - core PLL, CLKOS
     - SRAM clock output cells only
   * - ``qspi_sclk``
     - up to 50 MHz
     - host, on R1 through a global buffer
     - quad-SPI shift and command logic
   * - ``osc_clk``
     - 9.69 MHz nominal
     - OSCG, 310 MHz / 32
     - supervisor, power-on reset, PHY reset timer, LED chain, host interrupt

Each clock has its own FREQUENCY constraint in ``constraints/mastiff.lpf``. The oscillator is constrained at
11.2 MHz, its nominal frequency plus the assumed 15% tolerance.

.. list-table:: PLL settings (from ``ecppll``)
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - VCO
     - CLKOP phase (CPHASE, FPHASE)
     - CLKOS phase (CPHASE, FPHASE)
     - CLKOS shift
   * - transmit
     - 1
     - 5
     - 5
     - 625 MHz
     - 2, 0
     - 3, 2
     - 1.25 VCO cycles = 2.0 ns = 90 degrees
   * - core
     - 5
     - 18
     - 7
     - 630 MHz
     - 3, 0
     - 8, 2
     - 5.25 VCO cycles = 8.33 ns = 270 degrees

The SRAM clock lags ``core_clk`` by 270 degrees, which is the same as leading it by 2.78 ns. The reason is given
in the SRAM budget of the I/O timing budgets.

Resets
------

Every domain has its own reset, asserted asynchronously and released synchronously by a ``reset_sync`` in that
domain. The reset requests come from the supervisor, which runs on the oscillator and is itself held in reset
for 15 oscillator cycles after configuration.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset request
     - Asserted while
   * - ``osc_clk``
     - power-on counter in the top level
     - the first 15 oscillator cycles after configuration
   * - ``core_clk``
     - supervisor ``core_arst_n``
     - the core PLL is unlocked, ``core_clk`` is not seen running, or a RESET register pulse is active
   * - ``tx_clk``
     - supervisor ``tx_arst_n``
     - the transmit PLL is unlocked, ``tx_clk`` is not seen running, or a RESET register pulse is active
   * - ``rgmii_rxc[n]``
     - supervisor ``rx_arst_n[n]``
     - RXC of port n is not seen running, or a RESET register pulse is active
   * - ``qspi_sclk``
     - CS_N high, for the bit counter and command state only
     - every time CS_N is high (the request registers and toggles have no reset)

Every reset synchronizer (``reset_sync``) and level synchronizer (``sync_bit``) carries a keep attribute, so
synthesis never merges two of them that share a clock and an input. Merged, one synchronizer served the read
sides of a hold buffer and of its frame-end queue, or the decision FIFOs of both pairs, and its output crossed
the die in front of several levels of logic. The read-side synchronizer of a hold buffer drives only reset pins
and one flip-flop, which registers the flush for the forwarder. The flush therefore asserts and releases one
``tx_clk`` cycle after the read reset. This is harmless because the buffer offers no entry and no complete head
frame while its read side is in reset. The read sides of a hold buffer and of its frame-end queue can also
release one cycle apart, for the same reason.

The core domain has a second reset stage. The SRAM controllers take ``core_rst_n`` from the ``reset_sync``, and
every other core_clk unit, including the core side of the descriptor and decision FIFOs, takes
``core_unit_rst_n``. A 5-bit counter in the top level (``core_release_count``) is cleared asynchronously by
``core_rst_n`` and releases ``core_unit_rst_n`` 16 core cycles after it. In that window the SRAM controllers
replay their last 5 writes, as the specification describes under clocks and resets. Both stages run on
core_clk, so the second one is no clock crossing. Where the core reset enters the FIFO resets of the receive and
transmit domains, ``constraints/crossings.tsv`` names the counter as the source.

The sampler and the decision FIFOs are reset by the AND of the synchronized core and transmit resets, through a
``reset_sync`` on each side, so a reset of either domain resets both sides together.

The SRAM controllers do not take the core reset as a reset. They use the synchronized ``core_rst_n`` only to
refuse new requests, to cancel read returns and to restart the replay, and their pipelines, write history, I/O
data registers and output-enable registers have no reset. A write that was accepted before the reset therefore
reaches the pins, and the replay repairs it if a stopped SRAM clock made the SRAM take it wrongly. A request
presented in the cycle in which the reset asserts is either taken whole or dropped, because only its valid bit
is gated by the reset and its address and data registers have none. The address and control I/O registers come
up at their idle values on configuration, so the SRAMs are deselected until the first request.

Clock crossings
---------------

Every register input that is clocked by another clock than the register or memory driving it is listed in
``constraints/crossings.tsv``, one row per synchronizer or handshake. ``flow/check_crossings.py`` traces the
routed netlist and checks it against that list. Run it on a place and route folder from the top of the
repository:

.. code-block:: console

   python3 flow/check_crossings.py build/pnr/seed1

The check also reads ``build/synth/mastiff_top.json`` for the RTL names, and it stops if the flip-flops of that
netlist and of the routed design differ. It prints one line per row and ends with the number of checks that
passed and failed. It exits with 1 on a failed check and with 2 when an input cannot be read.

Crossing list
~~~~~~~~~~~~~

The list is a tab-separated file with a header line. Blank lines and lines starting with ``#`` are ignored.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``source_clock``
     - clock of the launching registers, or ``async`` for a PLL lock output
   * - ``destination_clock``
     - clock of the capturing registers
   * - ``kind``
     - one of the kinds below
   * - ``source``
     - RTL names of the launching registers or memory
   * - ``destination``
     - RTL names of the capturing registers
   * - ``synchronizer``
     - instance that synchronizes the crossing, or for a held value or a memory the instance whose toggle or
       pointer governs it
   * - ``bound``
     - largest routed delay, in periods of the source clock (``src``), the destination clock (``dst``) or the
       shorter of the two (``min``), or ``-`` for none

Names are flattened RTL names such as ``pair_a.descriptor_fifo.write_gray_meta``, without the bit index. In a
pattern ``*`` matches any text and ``|`` separates alternatives. Synthesis sometimes leaves a register without
its RTL name, for example when it stores the value inverted. Such a register is also known by the name of its
data input, and every register is also known by its source line (``rtl/host/supervisor.sv:196``), so a row may
use any of these names.

The synchronizer of a held or memory row must also be the synchronizer of a ``gray``, ``toggle`` or ``level``
row, and the destination of a synchronizer row must lie inside its synchronizer.

.. list-table:: Kinds of crossing
   :header-rows: 1

   * - Kind
     - Crossing
     - Structure checked
     - Bound
   * - ``gray``
     - gray-coded FIFO pointer into the first stage of its synchronizer
     - one source register and no logic in between, first stage drives only the second stage
     - ``min``
   * - ``toggle``
     - handshake toggle into a ``sync_bit``
     - as for ``gray``
     - ``dst``
   * - ``level``
     - slow level into a ``sync_bit``
     - as for ``gray``
     - ``dst``
   * - ``reset``
     - reset request into a ``reset_sync``
     - enters only through the asynchronous reset input of the flip-flops
     - ``dst``
   * - ``held``
     - bus held stable by a handshake until it is sampled
     - names only
     - settling time of the handshake
   * - ``sampled``
     - quasi-static bus sampled every cycle and taken when two samples agree
     - names only
     - ``dst``
   * - ``memory``
     - word written on one clock and read on the other under a gray pointer
     - the source is the memory
     - not checked on routed figures

The bounds use the periods of the clock constraints, less the largest setup time in the timing report.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
   * - ``rgmii_rxc[0..3]``, ``tx_clk``
     - 8.00 ns
   * - ``core_clk``
     - 11.11 ns
   * - ``qspi_sclk``
     - 20.00 ns
   * - ``osc_clk``
     - 89.29 ns (11.2 MHz)

``tx_clk90`` and ``sram_clk`` clock only output DDR cells whose data are constant, so they have no crossing.

How the check works
~~~~~~~~~~~~~~~~~~~

The check follows every flip-flop input, every write input of a distributed RAM, every EBR port input and every
I/O register input back through LUTs, carry chains and distributed RAM read ports to the registers, memories
and PLL lock outputs that drive it. An input reached from a clock other than its own is a crossing. The inputs
are grouped by clock pair and destination register. A group fails when no row has its clocks, its destination
and every one of its sources. A row fails when it matches no input, when one of its inputs breaks the structure
of its kind, or when its routed delay is over its bound. One input can serve two rows when both rows name it.

The routed delay of an input is the arrival time that nextpnr gives for it in the detailed net timing of
``report.json``. It is the clock-to-output delay plus logic and routing. The report gives one arrival per input
and capture clock but does not name the launch clock, so the check takes the largest arrival at the input. For
the first stage of a synchronizer that is the crossing path itself. For a held register that also has a local
path it is an upper bound. The timing model of nextpnr has no arc from the write clock of a distributed RAM to
its read output, none between the two ports of an EBR, and none from a PLL lock output. Memory rows and rows
from ``async`` are therefore checked for structure only, and their lines say so. Rows of the other kinds are
checked on routed figures.

After the list, the check runs ``tests/cases/crossings_bad.tsv``, which is the list without the quad-SPI
request row. That run counts as passed only if the bad list fails on exactly the inputs of the removed row. When
you change the list, make the same change in the bad list. With ``--list`` only the given list is checked.

You can check the structure right after packing, without a routed design:

.. code-block:: console

   python3 flow/check_crossings.py build/pack --design build/pack/packed.json --no-timing

Held values
~~~~~~~~~~~

A held value crosses as a plain bus. It is correct only because the handshake keeps it stable for several
destination cycles before it is sampled, so each of these paths is a multicycle path with the bound below. In
each case E1 is the first destination edge that captures the new toggle in the first synchronizer stage. The
synchronizer output changes at E2, and the value is sampled at E3 at the earliest.

.. list-table::
   :header-rows: 1

   * - Value
     - Handshake
     - Sampled
     - Bound
   * - quad-SPI request (``host_port.req_addr``, ``req_wdata``, ``req_write`` into
       ``core.registers.request_*``)
     - ``req_toggle`` through ``core.registers.req_sync``
     - at E3, two core periods after E1
     - 22.2 ns
   * - read data (``core.registers.rsp_rdata`` into ``host_port.io_out``, ``shift_out`` and ``word_pops``)
     - the same request toggle
     - 8 SCLK periods after the request edge
     - 160 − 88.9 = 71.1 ns
   * - port counters (``snapshot`` and ``snapshot_index`` into ``copy`` of each ``counter_bank``)
     - ``request`` through ``request_sync``, ``acknowledge`` back through ``acknowledge_sync``
     - at E3, one source period after the snapshot is loaded
     - 22.2 + 8.0 = 30.2 ns
   * - watchdog timeout (``core.registers.timeout_q`` into ``fail_open.timeout_sample``)
     - none, two equal samples in a row
     - every oscillator cycle
     - 89.3 ns

The quad-SPI target launches ``req_toggle`` and the request fields on the same SCLK edge. ``take`` is high in
the cycle after E2, and the fields are loaded into ``request_addr``, ``request_wdata`` and ``request_write``
at E3. E1 cannot come before the toggle arrives, so the fields have at least two core periods. They change
again only with the next request, at least 6 SCLK periods later, because a new transaction needs 2 command and
4 address cycles before its first request.

A read request is launched on the SCLK edge at which the address or the previous data word is complete. The
core takes it at E3, waits ``READ_WAIT`` (3) cycles and writes ``rsp_rdata`` at E7. E1 comes at most one core
period after the toggle arrives, so E7 comes at most 7 core periods plus the toggle delay after the request
edge. The bound allows 8 core periods (88.9 ns) for this, which covers a toggle delay of up to one core period.
The target loads ``rsp_rdata`` 8 SCLK edges after the request edge (160 ns at 50 MHz), once the dummy cycles or
the previous word have been shifted out. ``rsp_rdata`` then stays unchanged until the next read is taken, and
that read is requested on the loading edge itself. Note that both values hold only because the core takes each
request at once. The register file never waits for the trie port, the meter engine or the reuse list, and an
operation write that finds its port busy is refused instead (Operation ports in the specification).

Each ``counter_bank`` loads ``snapshot`` and ``snapshot_index`` one source cycle before it flips ``request``.
The core copies them at E3 and then flips ``acknowledge``. A new snapshot is loaded only after the acknowledge
has come back through ``acknowledge_sync``.

``timeout_q`` changes only on a register write. The supervisor samples it every oscillator cycle into
``timeout_sample`` and ``timeout_prev`` and takes it only when the two are equal. With every bit arriving within
one oscillator period, a sample that straddles the change differs from the next one, so a mixed value is never
taken. ``timeout_sample`` also feeds the watchdog restart term in the same cycle, where a metastable bit has the
89 ns oscillator period to resolve.

A FIFO word is written on the edge that advances the write pointer, and the reader sees that pointer two of its
own edges later at the earliest. The word is therefore at least two destination periods old when it is used.
The frame data of the hold buffers are in EBR, whose ports have no timing arc between them. The reader fetches
only slots below the synchronized write pointer, so no slot is read in the cycle in which it is written. A hold
buffer registers the write address, data and enable one cycle ahead of its EBR, because the EBR can be placed
far from the write logic. Its gray write pointer advances from that registered stage, on the edge that writes
the word, so the rule above still holds. The register adds one receive cycle (8 ns) between the arrival of a
byte and its release to the reader. In simulation the hold buffer stops the run if the published pointer differs from the count of stored
words, or if a slot is fetched before its word is stored. Note
that two readers sample a FIFO output every cycle instead of only when it is valid. These are the forwarder's
decision comparison (``dec_match``, ``dec_older``) and the hold buffer's head-frame registers
(``head_status``, ``head_next``). While the FIFO is empty they can capture a word that is being written, and
their values are used only together with the valid flag registered on the same edge.

The dropped-header sampler crosses the same way. Its 32 EBRs are written in ``tx_clk`` and read in
``core_clk``. An entry is released through the gray-coded commit pointer two ``tx_clk`` cycles after its last
write, and the core side counts it only after the two synchronizer stages and a conversion register. The core
reads the head slot every cycle, and its output is used only while the count is not zero. The time counter and
the count of refused samples cross as gray counters that step at most once per ``tx_clk`` cycle, and the core
converts the 32-bit time in two register stages. A clear moves the head pointer by many slots at once, so the
pointer that crosses back to ``tx_clk`` follows it one slot per core cycle and its gray code never changes in
more than one bit. The enable bit crosses through a ``sync_bit`` and takes effect for samples that begin after
it arrives.

Special cases
~~~~~~~~~~~~~

The request registers and toggles of the quad-SPI target have no reset. They start from their configuration
values, and the command state is cleared by CS_N alone, so no reset release is timed against SCLK and the
host can start a transaction as soon as configuration has ended.

The check starts from registers, memories and PLL lock outputs, so asynchronous pins are not traced. These are
``phy_int_n``, which goes through ``phy_int_sync`` on ``osc_clk``, and CS_N, which clears the command state of
the quad-SPI target asynchronously. Inputs that are synchronous to a clock are covered by the I/O timing
budgets.
