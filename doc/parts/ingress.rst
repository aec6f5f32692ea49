.. ============================================================================
.. ingress.rst : ingress section of the specification
.. ============================================================================

4.1 Ingress
-----------

The ingress takes the packet stream, checks each header, and writes the
payload into the DAB cell store, the DRM+ cell frame stores, the twiddle,
kernel and PRS tables, the configuration registers or the TIMING registers.
It keeps the bookkeeping of the cell stores, drives ``in_req`` from it, and
discards every packet that the block cannot or should not take, without
stalling the stream.

4.1.1 Structure
~~~~~~~~~~~~~~~

4.1.1.1 Input buffer
^^^^^^^^^^^^^^^^^^^^

Accepted words enter a buffer of four entries. ``in_ready`` is registered and
is high in a cycle when the buffer will have a free entry, so a word stream
at full rate needs no combinational path from ``in_valid`` to ``in_ready``.
Each entry holds the word, ``in_first`` and a take flag that the port side
sets on a header that claims a cell store.

4.1.1.2 Port side
^^^^^^^^^^^^^^^^^

The request decision is made as the header enters the buffer, because
``in_req`` must fall in the next cycle. A decodable DAB_CELLS header whose
index equals the expected symbol number, accepted while ``in_req[0]`` is
high, claims the DAB store. A decodable DRM_FRAME header for channel c,
accepted while ``in_req[c+1]`` is high, claims store c. A claim holds the
``in_req`` bit low until its packet has ended in the parser.

4.1.1.3 Parser
^^^^^^^^^^^^^^

The parser takes one word per cycle from the buffer. A word with
``in_first`` high ends the current packet and is decoded as a header. An
undecodable header, or the end of a packet, leaves the parser in the drop
state, in which payload words are discarded. Words are written through one
write stage, which holds a write until its memory grants it. The head word is
taken only when the write stage is free or being granted, so a busy memory
fills the buffer and lowers ``in_ready``.

The memory targets and addresses are given in the table below, with j the
payload word number.

.. list-table::
   :header-rows: 1

   * - Packet
     - Memory
     - Address
     - Grant
   * - DAB_CELLS, symbol l
     - ``u_dabcell``
     - 96 (l mod 2) + j
     - Mapper not using the macro
   * - PRS
     - ``u_dabcell``
     - 384 + j
     - Mapper not using the macro
   * - DRM_FRAME, channel c
     - ``u_cellframe`` c/2
     - 512 (c mod 2) + j/2, half j mod 2 by bit mask
     - Mapper not reading that macro
   * - TWIDDLE
     - ``u_twiddle``
     - j
     - None, written only while stopped
   * - KERNEL
     - ``u_kernel``
     - j
     - ``kernel_load_gnt`` for the whole payload

Each DRM+ payload word is one half of a 64-bit cell frame word, written with
the bit mask of that half, so two ingress words make one macro word and no
read-modify-write is needed.

4.1.2 Store bookkeeping
~~~~~~~~~~~~~~~~~~~~~~~

4.1.2.1 DAB
^^^^^^^^^^^

The ingress keeps the expected symbol number E, a full flag and a symbol
number per slot, and the claim. The events are applied in this order within
a cycle:

1. ``dab_slot_release`` from the mapper frees its slot.
2. The last word of a claimed packet leaves the write stage. If the packet
   was not given up, its slot becomes full with symbol E and E advances.
3. A new claim from the port side.
4. ``dab_late`` for symbol l: E becomes l + 1 unless it already lies 0 to
   37 symbols ahead of l + 1, the slot of l is freed if it holds l (also
   when step 2 filled it in this cycle), and a claimed packet for l is given
   up. Its remaining words are then discarded, and its last word no longer
   fills the slot.
5. ``store_clear`` empties both slots and sets E to 2.

E advances from 76 to 2. ``in_req[0]`` is registered from the next state. It
is high when there is no hold, no claim and the slot E mod 2 is free.

The DAB mapper checks the slot in the cycle after ``dab_map_start`` and
reports ``dab_late`` one cycle later. A last word that reaches the slot in
between is removed by step 4, and a last word still in the buffer or the
write stage finds its claim given up, so a late symbol never stays in a
slot.

4.1.2.2 DRM+
^^^^^^^^^^^^

Each store is empty, being written (claimed), full or busy (taken by the
frame timer). ``drm_frame_take`` moves a full store to busy and
``drm_frame_release`` frees it. ``drm_frame_abort`` empties the store in any
state and gives up a frame that is being written, whose remaining words are
then discarded. ``in_req[c+1]`` is high when the store is empty, no claim is
held and no hold is in force.

4.1.2.3 Hold after a TIMING packet
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A TIMING packet that is parsed while the frame timer is running sets the
hold. Every claim that exists at that moment is given up, and ``in_req`` is
``5'b00000`` from the next cycle. A claim can be made in the cycle between
the TIMING packet and the hold, when the header of the next packet entered
the buffer before the TIMING packet was parsed. It is given up too, so no
cell packet that follows the TIMING packet is stored. The hold ends with
``store_clear`` from the frame timer, which comes once no mapper can still
read or release a store.

4.1.3 Configuration and TIMING
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CONFIG words 0 to 9 are written into a staging set. On the last word the
staging set and word 10 are copied into the pending registers in one cycle,
and ``cfg_commit`` is pulsed. A cut CONFIG packet leaves the pending
registers as they were. Only the defined bits are kept, and undefined bits of
CONTROL read as 0.

TIMING word 0 is staged. On word 1, if both positions are inside their
frames, the ingress updates ``timing_run``, ``timing_dab_pos`` and
``timing_drm_pos`` and pulses ``timing_load``.

4.1.4 Table loads
~~~~~~~~~~~~~~~~~

TWIDDLE and PRS packets are enabled at their header only if ``running`` is
low and no starting TIMING packet is on its way to the timer, since
``running`` rises two cycles after the last word of that packet. The frame timer keeps ``running`` high until every job has finished, so
no IFFT reads the twiddle table and no DAB mapper reads the PRS table while
they are written.

A KERNEL header raises ``kernel_load_req`` in the next cycle. The payload
waits until ``kernel_load_gnt`` is high, which the peak reducer gives once
the correction work of the current quarter period has finished
(section 4.6.6), and the request falls after the last
kernel word has been written, or when the packet is cut short.

``kernel_valid`` is a register, 0 after reset. It is cleared when a KERNEL
header is parsed and set when the write of kernel word 511 is accepted, so
it stays 0 after a cut packet. The peak reducer starts no period's work
while it is 0.

4.1.5 Verification
~~~~~~~~~~~~~~~~~~

The unit testbench in ``tests/unit/ingress`` drives the stream with random
gaps and random memory grants and checks the outcomes of sections 4 to 7 of the
interface specification. It covers CONFIG commit and atomicity, cut packets
of every kind, undecodable headers followed by payload words that look like
headers, a reset in the middle of a DRM+ frame, the ``in_req`` fall in the
cycle after every claiming header, unrequested and mismatching DAB symbols,
late symbols during and after reception, the wrap from 76 to 2, the rule
that a late report never moves E back, a last word taken from 10 cycles
before to 12 cycles after the build start against a model of the mapper's
slot check and port use, DRM+ take,
release and abort, table loads while stopped and while running, the kernel
handshake and ``kernel_valid`` after complete, cut and overlong KERNEL
packets, TIMING range checks, the hold after a TIMING packet for eight
spacings of the following cell packet, and back-pressure with the grants
withheld.

A header for DAB symbol 1 or 77 is undecodable and is dropped with its
payload, while a decodable header for an unexpected symbol is taken and
discarded. Both give the same result at the ports, so the testbench cannot
tell the two apart.
