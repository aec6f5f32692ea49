.. ============================================================================
.. egress.rst : egress section of the specification
.. ============================================================================

4.7 Egress
----------

The egress carries the drained composite from the core clock to the
upconverter clock. ``egress_fifo`` is an asynchronous FIFO of 16 entries of
32 bits, written on ``clk`` and read on ``uc_clk``. ``egress`` runs on
``uc_clk``, takes one sample from the FIFO every fourth cycle and presents it
on ``eg_i`` and ``eg_q`` with ``eg_valid`` high for that cycle. The FIFO is
the only data crossing between the two clocks.

4.7.1 FIFO
~~~~~~~~~~

Each side keeps a 4-bit index and a 5-bit Gray pointer in registers. The
top bit of the Gray pointer is also the top bit of the binary count, so that
no flop of the same value is merged with it in synthesis (section 7.7). The
Gray pointer of each side passes to the other through five ``sync_cell``
instances of two flops, with no logic between the pointer register and the
first stage. The write side is full when its Gray pointer equals the
synchronized read pointer with the two top bits inverted. ``wr_ready`` is low
while full and for the whole write-side reset. The read side converts the
synchronized write pointer to binary and gives the fill level
``rd_level`` (0 to 16), which can only be lower than the true level.

The entries are flops written on ``clk``. The read multiplexer is selected by
the read pointer, and an entry is selected only after its write pointer has
passed the synchronizer, so the data is settled when ``egress`` registers it
on a pop.

4.7.2 Cadence
~~~~~~~~~~~~~

After its reset, ``egress`` waits until ``rd_level`` is at least 8. That cycle
is the first slot, and every fourth ``uc_clk`` cycle after it is a slot. At a
slot with a sample in the FIFO the sample is popped and registered into
``eg_i`` (bits 31 to 16) and ``eg_q`` (bits 15 to 0), and ``eg_valid`` is high
for the next cycle. ``eg_i`` and ``eg_q`` hold until the next pop. All three
outputs come from registers. The start level of 8 and the depth of 16 are
derived in section 3.5.

4.7.3 Underflow
~~~~~~~~~~~~~~~

A slot that finds the FIFO empty pops nothing, and ``eg_valid`` stays low for
that slot. ``eg_i`` and ``eg_q`` keep the last sample. The cadence goes on
unchanged and the start level does not apply again. In normal operation
underflow does not occur after the start. It occurs only if the core stops
supplying samples, for example while the frame timer is stopped.

4.7.4 Resets
~~~~~~~~~~~~

The write side is reset by ``rst_n`` through the ``reset_sync`` of ``clk``
(``wr_rst_n``). The read side and ``egress`` are reset by ``rst_n`` and
``uc_rst_n`` combined, through the ``reset_sync`` of ``uc_clk``
(``rd_rst_n``), so either reset clears them at once. ``uc_rst_n`` reaches
the write side only through a two-flop synchronizer of ``clk``, whose
output (``wr_clear``) clears the write pointer and ``write_open`` at a
``clk`` edge and holds ``wr_ready`` low from its first cycle. An
asynchronous clear of the write side by ``uc_rst_n`` would let ``wr_ready``
fall inside the capture window of the peak reducer's output registers,
which only ``rst_n`` resets. Each side is released two edges of its own
clock after the resets that it sees are high.

The effect of each reset on the egress is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Reset
     - Egress FIFO and ``egress``
     - Core side
   * - ``rst_n`` alone
     - Both sides reset, samples in the FIFO are lost, ``eg_valid``,
       ``eg_i`` and ``eg_q`` are 0, then the start level applies again
     - The whole core resets, the window drains zeros for 1024 samples
   * - ``uc_rst_n`` alone
     - Read side reset at once and write side cleared two ``clk`` edges
       later, samples in the FIFO are lost, ``eg_valid``, ``eg_i`` and
       ``eg_q`` are 0, then the start level applies again
     - ``wr_ready`` is low until the write side is released, so the peak
       reducer and the MAC engine stall and then go on from where they
       stopped
   * - Both
     - As above
     - As for ``rst_n``

No port accepts a transfer while the logic behind it is in reset.
``wr_ready`` is low for the whole write-side reset and clear, and
``eg_valid`` for the whole read-side reset. Each reset must last at least the minimum length
given in section 6.2.

4.7.5 Ports
~~~~~~~~~~~

The ports of ``egress_fifo`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``wr_clk``
     - in
     - 1
     -
     - Core clock ``clk``
   * - ``wr_rst_n``
     - in
     - 1
     - ``wr_clk``
     - Write-side reset, ``rst_n`` released on ``clk``
   * - ``wr_clear``
     - in
     - 1
     - ``wr_clk``
     - Synchronous clear of the write side, ``uc_rst_n`` low seen through
       two flops of ``clk``
   * - ``wr_valid``, ``wr_ready``, ``wr_data``
     - in, out, in
     - 1, 1, 32
     - ``wr_clk``
     - Samples from the peak reducer
   * - ``rd_clk``
     - in
     - 1
     -
     - Upconverter clock ``uc_clk``
   * - ``rd_rst_n``
     - in
     - 1
     - ``rd_clk``
     - Read-side reset, ``rst_n`` and ``uc_rst_n`` released on ``uc_clk``
   * - ``rd_valid``
     - out
     - 1
     - ``rd_clk``
     - ``rd_level`` is not zero
   * - ``rd_take``
     - in
     - 1
     - ``rd_clk``
     - Advances the read pointer, only while ``rd_valid`` is high
   * - ``rd_data``
     - out
     - 32
     - ``rd_clk``
     - Oldest entry
   * - ``rd_level``
     - out
     - 5
     - ``rd_clk``
     - Fill level seen from the read side

The ports of ``egress`` are listed below. All are in the ``uc_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``uc_clk``, ``uc_rst_n``
     - in
     - 1
     - Upconverter clock and the read-side reset of the FIFO
   * - ``rd_valid``, ``rd_take``, ``rd_data``, ``rd_level``
     - in, out, in, in
     - 1, 1, 32, 5
     - Read side of ``egress_fifo``
   * - ``eg_i``, ``eg_q``
     - out
     - 16 each
     - Composite sample, from registers
   * - ``eg_valid``
     - out
     - 1
     - High for one cycle with each new sample, from a register

4.7.6 Verification
~~~~~~~~~~~~~~~~~~

The unit bench (run ``tests/unit/egress/run.sh``) drives the FIFO and
``egress`` with ``clk`` at 9.708 ns and ``uc_clk`` at 30.518 ns, resets
wired as in the top, and a source of numbered samples that restarts its count
at every write-side reset. It checks that every sample arrives once and in
order, that the first sample after a reset is the first written after it,
that the cadence is a multiple of four cycles, that output starts at a level
of eight, that ``eg_i`` and ``eg_q`` hold between samples, and that neither
side accepts a transfer in reset. Resets of 123 ns are applied to ``rst_n``
alone, ``uc_rst_n`` alone and both, each at 48 points spread over the four
``uc_clk`` cycles that follow a write, with the FIFO half full or full, and
20 overlapping resets from random states follow. The results are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Resets applied
     - 164
   * - Samples checked
     - 3322
   * - Empty slots during a 3 us pause of the source
     - 15
   * - Lowest level at the first pop after a reset
     - 8
   * - Cycles with a full FIFO
     - 19138
   * - Errors
     - 0

Each check was seen to fail on a modified copy of the RTL: a start level of
four, a full flag on the wrong pointer bits, ``wr_ready`` without the reset
term, and a shifted cadence phase. Metastability and the settling of the
synchronizers are not modelled by the simulation.
