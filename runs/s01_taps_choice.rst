s01: choice of TAPS
===================

``TAPS`` sizes the block: the specification accepts 3 to 5 taps per output and asks for the
value whose synthesized cell count comes nearest the estimate of 32,000. The three values were
synthesized with ``flow/synth.tcl`` on the RTL of commit ``ecec0f1``, each with ``-G TAPS=N``
added to ``read_slang``, into folders of their own.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Logic cells without buffers and ties
     - Against 32,000
     - All cells
   * - 3
     - 42,709
     - 133%
     - 50,584
   * - 4
     - 43,096
     - 135%
     - 51,042
   * - 5
     - 49,618
     - 155%
     - 58,066

Three and four taps both need two multipliers per lane, so they differ by only 387 cells. Five
taps add a third multiplier to each lane and widen the delay-line read ports. ``TAPS`` = 3 comes
nearest the estimate and was set in the RTL, the case generator and the cases.

Every value is above the estimate. The units that exceed their planned share most are the sample
delay lines (about 5,600 cells against 1,500: 1,536 storage flops with a write-enable mux each,
plus the 16-to-1 read ports), the drain and FIFO writer (about 8,100 against 2,400: a four-beat
output queue, a four-record buffer and 32-bit stamps), and the tracking loop (about 5,300 against
2,000: the pairing list of eight 34-bit entries and the correction sum). Nothing was padded or
cut to move the count. A clock gate for each of the delay lines' 16 rows would save about 1,400
cells and most of their clock power; it was not made, because it adds 16 gates to the planned
clock structure.
