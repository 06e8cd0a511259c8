=========================
Lulua-D2D: the interface
=========================

This document gives what is seen at the ports and registers of
``lulua_d2d`` and of its partition ``lulua_fec``.
Formats, protocol rules and the meaning of each state are in the
Lulua-D2D plan.
Every port is sampled or driven on the rising edge of the clock named for it.

Top level, ``lulua_d2d``
========================

Clocks, resets and test
-----------------------

===================  ===  =====  =========  =====================================================
Port                 Dir  Width  Clock      Meaning
===================  ===  =====  =========  =====================================================
``core_clk``         in   1      \-         core clock, 1.0 GHz
``core_rst_n``       in   1      async      core reset, active low, at least 16 core cycles
``axi_rst_n``        in   1      async      AXI reset, active low, at least 16 core cycles
``axi_clk_phase``    out  1      core_clk   high in the core cycle that ends with a rising edge
                                            of ``axi_clk``
``test_mode``        in   1      static     1 in scan shift
``scan_en``          in   1      core_clk   scan shift enable
``scan_in``          in   20     core_clk   chain inputs: 4 per partition (chains 4m to 4m+3
                                            for partition *m*), chains 16 to 19 for the top
``scan_out``         out  20     core_clk   chain outputs, in the same order
===================  ===  =====  =========  =====================================================

Reset release
-------------

Each reset is synchronized inside, so the logic behind a port leaves reset
some cycles after the reset pin rises, and a transfer offered earlier is
treated as one offered during the reset.

===================  ==========================================================
Reset                The ports are live
===================  ==========================================================
``core_rst_n``       from the 8th rising edge of ``core_clk`` after the pin
                     rises: ``fab_rx_credit`` pulses are counted and the
                     transmit credits are returned from then on; AXI ready
                     outputs rise no earlier
``axi_rst_n``        AXI ready outputs stay low until the AXI domain has left
                     reset, about 14 core cycles after the pin rises; an
                     access offered earlier waits for them
``phy<m>_rx_rst_n``  the receive side writes from the 5th rising edge of the
                     receive clock; the link retrains by itself
===================  ==========================================================

Within 8 core cycles of ``core_rst_n`` falling, ``fab_tx_credit``,
``fab_rx_valid``, ``fab_link_up`` and the AXI ready outputs are low.
``axi_clk_phase`` may change its phase once at the start and once at the
end of an AXI reset; it alternates again from the 8th core cycle after the
pin rises, and the AXI master must follow it.

Fabric transmit
---------------

==================  ===  =====  ====================================================
Port                Dir  Width  Meaning
==================  ===  =====  ====================================================
``fab_tx_valid``    in   1      a beat is on ``fab_tx_data``
``fab_tx_first``    in   1      with valid: beat 0 of a flit
``fab_tx_data``     in   960    beat data; bits 31:0 of beat 0 are ignored
``fab_tx_credit``   out  1      one pulse returns credit for one flit
==================  ===  =====  ====================================================

The fabric sends a flit only with a credit in hand, as four beats in
consecutive cycles, the first with ``fab_tx_first``.
Full rate needs the first beat at most 4 cycles after the credit pulse.
After a core reset the fabric holds no credit and the bridge returns two.
A beat sent without credit, a flit of other than four consecutive beats, or a
beat during a core reset is a fabric error whose outcome is undefined.

Fabric receive
--------------

==================  ===  =====  ====================================================
Port                Dir  Width  Meaning
==================  ===  =====  ====================================================
``fab_rx_valid``    out  1      a beat is on ``fab_rx_data``
``fab_rx_first``    out  1      with valid: beat 0 of a flit
``fab_rx_data``     out  960    beat data; bits 31:0 of beat 0 are zero
``fab_rx_credit``   in   1      one pulse gives credit for one flit
``fab_link_up``     out  1      the link is in the data phase in both directions
==================  ===  =====  ====================================================

The bridge sends a flit as four beats in consecutive cycles, and only with
credit for the flit at its first beat.
It holds up to 65,535 flits of credit, far more than any fabric's receive
buffer can give; pulses beyond that are dropped.
Credit given during a core reset is dropped, and the count is zero after it.

AXI4-Lite slave
---------------

All AXI ports are timed against ``axi_clk``, which is ``core_clk`` divided by
two; ``axi_clk_phase`` gives its phase.

=====================  ===  =====  ==========================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==========================================
``s_axi_awvalid``      in   1      write address valid
``s_axi_awready``      out  1      write address ready
``s_axi_awaddr``       in   12     write byte address
``s_axi_awprot``       in   3      ignored
``s_axi_wvalid``       in   1      write data valid
``s_axi_wready``       out  1      write data ready
``s_axi_wdata``        in   32     write data
``s_axi_wstrb``        in   4      byte strobes
``s_axi_bvalid``       out  1      write response valid
``s_axi_bready``       in   1      write response ready
``s_axi_bresp``        out  2      OKAY (0) or SLVERR (2)
``s_axi_arvalid``      in   1      read address valid
``s_axi_arready``      out  1      read address ready
``s_axi_araddr``       in   12     read byte address
``s_axi_arprot``       in   3      ignored
``s_axi_rvalid``       out  1      read data valid
``s_axi_rready``       in   1      read data ready
``s_axi_rdata``        out  32     read data
``s_axi_rresp``        out  2      OKAY (0) or SLVERR (2)
=====================  ===  =====  ==========================================

The slave handles one access at a time.
It takes a write when both address and data are valid, and a read when
its address is valid and no write is taken in that cycle, so a write and a
read offered together are done in that order and the read returns the
written value.
An address outside the register map, or one that is not a multiple of 4,
gives SLVERR, and such a read returns zero.
During a core reset the ready outputs stay low, and an access accepted
before it ends with SLVERR.
A response given before the reset reaches the slave, up to 8 core cycles
after the pin falls, may be OKAY.
During an AXI reset the valid and ready outputs fall within 8 core cycles
of the reset's assertion, and every accepted access is dropped.
An access acts only on a handshake, and at most once: one whose handshake
falls on the first AXI edge after ``axi_rst_n`` falls, before the reset
reaches the slave, may still act.

PHY module *m* (m = 0 to 3)
---------------------------

======================  ===  =====  ===========  ==================================================
Port                    Dir  Width  Clock        Meaning
======================  ===  =====  ===========  ==================================================
``phy<m>_tx_data``      out  256    core_clk     transmit word, lane *l* on bits 16l+15:16l
``phy<m>_rx_data``      in   256    rx_clk<m>    receive word, lane *l* on bits 16l+15:16l
``phy<m>_rx_clk``       in   1      \-           receive clock, 1.0 GHz, unknown phase
``phy<m>_rx_rst_n``     in   1      async        receive reset, active low, at least 16 rx_clk
                                                 cycles
======================  ===  =====  ===========  ==================================================

Skew tolerated on receive: the four lanes that share an SRAM (lanes 4k to
4k+3 of one module) lie within 3 words of each other, and all 64 lanes
within 16 words.

Registers
=========

Registers are 32 bits wide at byte addresses that are multiples of 4.
Every register and counter is reset by ``core_rst_n`` and by nothing else.

=======  ========================  ====  =============  ==============================================
Offset   Name                      Type  Reset          Fields
=======  ========================  ====  =============  ==============================================
0x000    ``CTRL``                  RW    0x0000_0000    [1] ``retrain``: writing 1 starts link training;
                                                        reads 0; [2] ``hold_counters``: while 1, the
                                                        counters take no event (from release 1.3);
                                                        [3] ``clear_counters``: writing 1 clears all
                                                        eight counters, reads 0 (from release 1.3)
0x004    ``LANE_EN_LO``            RW    0xFFFF_FFFF    [15:0] lanes of module 0, [31:16] module 1
0x008    ``LANE_EN_HI``            RW    0xFFFF_FFFF    [15:0] lanes of module 2, [31:16] module 3
0x00C    ``REPLAY``                RW    0x0200_0008    [7:0] ``limit``: counted rewinds of one flit
                                                        allowed before retraining; [31:16] ``timer``:
                                                        replay timer in core cycles
0x010    ``LOCK``                  RW    0x0000_0004    [3:0] ``loss_limit``: bad codewords in a row
                                                        that lose a module's lock (0 acts as 1)
0x014    ``STATUS``                RO    \-             [1:0] link state (0 ``train``, 1 ``aligned``,
                                                        2 ``data_next``, 3 ``data``); [2] receive side
                                                        in the data phase; [3] ``fab_link_up``;
                                                        [7:4] module locked; [8] partner locked;
                                                        [9] ``lanes_disabled``; [10] a loss of the
                                                        partner's replay state was taken in the
                                                        last training
0x020    ``CNT_CORRECTED``         RC    0              codewords corrected
0x024    ``CNT_UNCORRECTABLE``     RC    0              codewords uncorrectable
0x028    ``CNT_CRC``               RC    0              codewords with a CRC error
0x02C    ``CNT_NAK``               RC    0              NAKs sent
0x030    ``CNT_REWIND``            RC    0              rewinds done, counted or not
0x034    ``CNT_RETRAIN``           RC    0              entries to ``train`` after the first,
                                                        and each ``CTRL.retrain`` written while
                                                        the link is in ``train``
0x038    ``CNT_STATE_LOSS``        RC    0              losses of the partner's replay state taken
0x03C    ``CNT_BYTES_CORRECTED``   RC    0              bytes corrected by the decoders of all four
                                                        modules (from release 1.1)
=======  ========================  ====  =============  ==============================================

Counters are 32 bits and saturate.
They count codewords of the data phase only.
Codewords read from a module after its receive reset count like any other
until the link retrains.
``CNT_BYTES_CORRECTED`` adds, for each codeword, the number of bytes that
its decoder corrected (0, 1 or 2), as the partition reports it on
``lk_rx_status``.
An uncorrectable codeword adds nothing, and a corrected codeword that then
fails its CRC adds its corrected bytes, as it counts in ``CNT_CORRECTED``.
Release 1.0 has no ``CNT_BYTES_CORRECTED``, and 0x03C is outside its
register map.
An uncorrectable codeword is left as received and checked against its CRC
like any other, so it counts as a CRC error too unless only its parity
bytes were hit.
A codeword whose correction fails the CRC counts as corrected and as a CRC
error.
``CNT_REWIND`` counts every rewind made while a sent flit is
unacknowledged (*A* differs from *N*), including the one after a training
that kept the replay state, which is counted when the transmit side enters
``data_next``, even if the link retrains before any flit is sent again.
``CNT_STATE_LOSS`` counts the losses of the partner's replay state that
this end takes (the plan, section Link states): partner resets between
which it reads no training word with kept = 1 count once, and after a core
reset of both ends an end whose kept = 0 the partner read first may count
none.
After a core reset of this end alone the partner still says kept = 1, so
nothing is counted and ``STATUS[10]`` stays 0.
Reserved bits read as zero and are not writable.
A write of any value to a counter (type RC) clears it.

From release 1.3, ``CTRL`` holds two fields for reading the counters as
one consistent set.
Firmware writes ``hold_counters`` = 1, reads the counters, and writes
``CTRL`` again with ``hold_counters`` = 0, with ``clear_counters`` = 1 as
well if the set is to start again from zero.
While ``hold_counters`` is 1, no event changes a counter, and the events of
those cycles are dropped, never counted later.
A clear while held still clears, and the counter then stays at zero.
``clear_counters`` is not stored: a write of ``CTRL`` with it at 1 clears
all eight counters in the cycle in which a write to each counter would
clear it.
Both fields are written only with byte strobe 0 set, and a write of
``CTRL`` without it changes neither.
``hold_counters`` reads back as written, and is 0 after a core reset.
A write that leaves both fields at 0 does exactly what it did in release
1.2.

=================  ==================  ==================================================
``hold_counters``  ``clear_counters``  Outcome of one write of ``CTRL``
=================  ==================  ==================================================
0                  0                   counting runs; a counter that was held counts again
1                  0                   counters keep their values from the next cycle on
0                  1                   all counters cleared, counting runs on
1                  1                   all counters cleared, then held
=================  ==================  ==================================================

``retrain`` acts in each of these writes as it does alone.
A clear in the write that sets ``hold_counters`` keeps that cycle's
increment, as every clear does, so a counter can be held at a small value
rather than at zero; firmware that needs zeros clears again while held.
Byte strobes select the bytes written in RW registers; a write to
``STATUS`` is ignored and answered OKAY.

Where requests meet
-------------------

* A write acts in the first core cycle after its handshake, and a read
  returns the registers as they are in the second.
* A counter increment in the same cycle as its clear leaves the counter at
  the increment's value, so no event is lost. A read in that cycle returns
  the value before both. The same holds for ``clear_counters``, unless
  ``hold_counters`` is 1 in that cycle, and then the counter is zero.
* ``hold_counters`` takes effect in the core cycle after the write acts,
  like every field that drives the link. In the cycle in which the write
  that sets it acts, the counters still take that cycle's events, and in
  the cycle in which the write that clears it acts they still drop them.
* Several modules' events in one slot add to a counter together.
* A ``CTRL.retrain`` that meets the link's change from ``train`` to
  ``aligned`` acts after it: one training codeword goes out with
  locked = 1, then the link trains again and the entry is counted.
* A field that drives the link takes effect in the core cycle after the
  write acts. ``LOCK`` and ``LANE_EN``, which the partitions register
  again, and ``REPLAY.timer``, whose compare with the timer is registered,
  take effect one cycle later, so a bad codeword, the timer or a change of
  link state in the cycle between may see the old or the new value.
  ``LANE_EN`` written during the data phase retrains the link when it
  disables a lane.
* In the replay SRAMs, slot *S* is written or read, never both, in cycles
  S-3 to S, and the choice is made in S-4. A NAK that arrives in the cycle
  of the choice affects the next slot.
* A NAK and an acknowledgement in one header: the acknowledgement is taken
  first.
* A NAK with hold = 0 for the number that a running replay started from,
  while that replay was started by a NAK, is ignored. Any other NAK rewinds
  again, including one with hold = 1.

Partition, ``lulua_fec``
========================

========================  ===  =====  ===========  ==================================================
Port                      Dir  Width  Clock        Meaning
========================  ===  =====  ===========  ==================================================
``core_clk``              in   1      \-           core clock
``core_rst_n``            in   1      core_clk     core reset, already synchronized in the top
``rx_clk``                in   1      \-           receive clock of the module
``rx_rst_n``              in   1      async        receive reset, raw
``test_mode``             in   1      static       1 in scan shift
``scan_en``               in   1      core_clk     scan shift enable
``scan_in``               in   4      core_clk     chain inputs
``scan_out``              out  4      core_clk     chain outputs
``phy_tx_data``           out  256    core_clk     transmit word
``phy_rx_data``           in   256    rx_clk       receive word
``lk_tx_data``            in   240    core_clk     transmit slice
``lk_tx_valid``           in   1      core_clk     a slice is on ``lk_tx_data``
``lk_tx_first``           in   1      core_clk     slice 0 of a slot
``lk_tx_train``           in   1      core_clk     with first: send a training codeword
``lk_tx_slot``            in   8      core_clk     with first: transmit slot number
``lk_tx_flags``           in   3      core_clk     with first: training word 2 flags
``lk_tx_search``          in   1      core_clk     pulse: stop reading and search for the marker
``lk_tx_rd_start``        in   1      core_clk     pulse: start reading the FIFOs
``lk_tx_rd_slot``         in   8      core_clk     with rd_start: slot to read first
``lk_rx_data``            out  240    core_clk     receive slice
``lk_rx_valid``           out  1      core_clk     a slice is on ``lk_rx_data``
``lk_rx_first``           out  1      core_clk     slice 0 of a slot
``lk_rx_status``          out  4      core_clk     with first: [1:0] bytes corrected,
                                                   [2] uncorrectable, [3] CRC error
``lk_rx_train``           out  1      core_clk     with first: a training codeword
``lk_rx_peer_slot``       out  8      core_clk     with first and train: word 1's slot, lowest
                                                   enabled lane
``lk_rx_peer_flags``      out  3      core_clk     with first and train: word 2's flags, lowest
                                                   enabled lane
``lk_rx_lock``            out  1      core_clk     every enabled lane found
``lk_rx_ready``           out  1      core_clk     locked and ``lk_rx_ready_slot`` valid
``lk_rx_ready_slot``      out  8      core_clk     newest slot written by every lane
``cfg_lane_en``           in   16     core_clk     lane enables
``cfg_loss_limit``        in   4      core_clk     bad codewords in a row that lose lock
========================  ===  =====  ===========  ==================================================

Every ``lk_*`` and ``cfg_*`` port is registered inside the partition.
