Latchkey-FDE interface
======================

This document gives what is seen at the ports and registers of ``fde_top``
and ``fde_bank``, fully enough to verify the design from it. The function and
the arithmetic are in :doc:`specification`. A clock edge means a rising edge
of the clock named.


Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - west
     - core clock, 153.45 MHz
   * - ``rst_n``
     - in
     - west
     - core reset, active low, asynchronous assertion
   * - ``adc_valid``
     - in
     - west
     - high for one cycle in two while samples flow
   * - ``adc_i[11:0]``, ``adc_q[11:0]``
     - in
     - west
     - sample, two's complement, taken when ``adc_valid`` is high
   * - ``cor_valid``
     - out
     - east
     - high for one cycle in two while output samples flow
   * - ``cor_i[11:0]``, ``cor_q[11:0]``
     - out
     - east
     - output sample, valid while ``cor_valid`` is high, 0 otherwise
   * - ``ring_clk``
     - in
     - north
     - ring clock, 40 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - north
     - ring reset, active low, asynchronous assertion
   * - ``ring_shift``
     - in
     - north
     - shift the ring by one byte
   * - ``ring_update``
     - in
     - north
     - load configuration from the ring and status into it
   * - ``ring_in[7:0]``
     - in
     - north
     - byte into the first ring node
   * - ``ring_out[7:0]``
     - out
     - north
     - byte of the last ring node
   * - ``scan_clk``
     - in
     - north
     - scan shift clock, 50 MHz
   * - ``scan_en``
     - in
     - north
     - scan shift enable
   * - ``test_mode``
     - in
     - north
     - selects ``scan_clk`` for every register and bypasses the reset
       synchronizers
   * - ``scan_in[7:0]``
     - in
     - north
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - north
     - scan chain outputs

In functional use ``test_mode`` and ``scan_en`` are low. In the RTL,
``scan_out`` is driven low and each bank's ``scan_in`` is tied to the top's
``scan_in`` ports. The chains are stitched after the first placement, and
each bank's ``scan_in`` is then driven from the end of the top's own segment
of that chain. In shift mode ``clk`` and ``ring_clk`` are not used and are
held low, ``rst_n`` and ``ring_rst_n`` are held high, and each chain's length
and order are set by placement, so a testbench reads them from the netlist.
A register that only copies the register before it on the same clock (the
bits of a delay line, a synchronizer's second stage) is a plain flop, and
its chain enters it at D from that register, in the line's shift order. A
line split into sub-lines on their own clock gates starts each sub-line with
a scan flop.
With ``test_mode`` high and ``scan_en`` low, every register and clock gate
runs on ``scan_clk`` as in functional use, each gate on its functional
enable. With ``scan_en`` high every clock gate is open.

Sample stream
~~~~~~~~~~~~~

``adc_valid``, ``adc_i`` and ``adc_q`` are sampled at every ``clk`` edge.
The stream has no backpressure, so the design takes every sample that keeps
the cadence (see :doc:`specification`, section Resets and restarts). A sample
that arrives while the core is in reset, in its clearing sweep, or before
edge e + 264 after a cadence error at edge e, is ignored. A sample is the
complex value ``adc_i`` + j ``adc_q``, and an output sample is ``cor_i`` + j
``cor_q``.

``cor_valid``, ``cor_i`` and ``cor_q`` come from registers. Output o is loaded
at edge A(o - 896) + 3,456 and is on the port for the cycle after that edge.
In the other cycle of each pair ``cor_valid`` is low and ``cor_i`` and
``cor_q`` are 0. After a reset or a cadence error, ``cor_valid`` stays low
until output 896 of the new epoch.


Bank ports
----------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock and reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - ring clock and reset
   * - ``fwd_valid``, ``fwd_start``
     - in
     - a forward word, and the first word of a frame
   * - ``fwd_re[15:0]``, ``fwd_im[15:0]``
     - in
     - z_r[n], n = 0 to 63 in order
   * - ``flag_valid``, ``flag``
     - out
     - the flag of the next bin, in emission order
   * - ``mask_valid``, ``mask``
     - in
     - the mask of the next stored bin, 1 to blank it
   * - ``bwd_valid``, ``bwd_start``
     - out
     - an inverse word, and the first word of a frame
   * - ``bwd_re[15:0]``, ``bwd_im[15:0]``
     - out
     - b_r[n], n = 0 to 63 in order
   * - ``ring_shift``, ``ring_update``, ``ring_in[7:0]``
     - in
     - ring controls from the top's input register, and the byte of the
       previous node
   * - ``ring_out[7:0]``
     - out
     - byte of the bank's last ring node
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``
     - in
     - test controls and chain inputs
   * - ``scan_out[1:0]``
     - out
     - chain outputs

Every core-domain port is registered on both sides of the boundary. In test
mode the top drives both ``clk`` and ``ring_clk`` of every bank from
``scan_clk``.

Forward words
~~~~~~~~~~~~~

A frame is 64 words with ``fwd_valid`` high, exactly 4 cycles apart, with
``fwd_start`` high on the first. Frames follow each other every 256 cycles.
Let F be the edge at which a frame's first word is in the bank's input
register.

A word with ``fwd_start`` high and ``fwd_valid`` low is a restart, and is in
the bank's input register at e + 2 after a cadence error at edge e. The bank
drops the frames in flight, clears its SRAMs in a 256-cycle sweep, and starts
a new epoch with frame 0 at the next ``fwd_start``, which the top sends at
least 264 cycles after the restart.

Flags and masks
~~~~~~~~~~~~~~~

The bank sends one flag for each bin, in emission order (bin q = bitrev6(i)
for i = 0 to 63), with ``flag_valid`` high exactly 4 cycles apart. The flag of
the first bin of a frame is in the output register at F + D_flag.

The top sends one mask for each stored bin, in the same order, with
``mask_valid`` high exactly 4 cycles apart. The first mask of a frame is in
the bank's input register at M, and M - F lies between D_flag + 520 and
1,020 (see :doc:`specification`, section Latency). In this design M - F is
910. The bank counts masks from
the start of an epoch, so mask number 64f + i applies to bin i of frame f. A
mask that reaches the bank together with a restart word belongs to the old
epoch and is ignored.

Inverse words
~~~~~~~~~~~~~

A frame is 64 words with ``bwd_valid`` high, exactly 4 cycles apart, with
``bwd_start`` high on the first. The first word is in the output register at
M + D_bwd. While ``bwd_valid`` is low, ``bwd_re`` and ``bwd_im`` carry no
defined value.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Latency
     - Bound
     - Value
   * - D_flag
     - at most 352
     - 266
   * - D_bwd
     - at most 320
     - 276


Ring
----

The ring is a chain of 8-bit nodes on ``ring_clk``, from ``ring_in`` through
the top and then banks 0 to 3 to ``ring_out``. The top registers
``ring_shift``, ``ring_update`` and ``ring_in`` at an edge, and every node
acts on them at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 20 10 15 20 35

   * - Node
     - Index
     - Kind
     - Reset value
     - Content
   * - ``CTRL``
     - 0
     - configuration
     - 0x01 (applied)
     - bit 0: mask enable. Bits 7:1 are shifted and read back only.
   * - ``CADENCE``
     - 1
     - status
     - 0x00
     - cadence errors since ``rst_n``, saturating at 255
   * - ``B<r>_OFFSET_HI``
     - 2 + 3r
     - configuration
     - 0x10 (applied)
     - bits 15:8 of bank r's threshold offset
   * - ``B<r>_OFFSET_LO``
     - 3 + 3r
     - configuration
     - 0x00 (applied)
     - bits 7:0 of the offset
   * - ``B<r>_FLAGS``
     - 4 + 3r
     - status
     - 0x00
     - flags raised by bank r in the last frame that it completed before the
       status that the ring last received was sent, 0 to 64. A frame is
       complete at the edge at which its last flag is in the bank's flag
       output register (F + D_flag + 252).

The offset is in units of the log power, 1,024 to a factor of two, so the
reset value of 0x1000 blanks bins more than 12 dB above their median.

Each node has a shift byte. At an edge where the registered ``ring_shift`` is
high, node 0 takes the registered ``ring_in`` and every other node the shift
byte of the node before it. ``ring_out`` is the shift byte of node 13. A full
image is 14 shifts, and the byte shifted in first ends in node 13.

At an edge where ``ring_update`` is high and ``ring_shift`` is low, every
configuration node copies its shift byte into its staging register, and every
status node loads its shift byte from the status last received from the core.
The shift bytes of configuration nodes keep their values, so reading back
shows what was written. When ``ring_shift`` and ``ring_update`` are high at
the same edge, the ring shifts and the update is ignored.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Each level has its own handshake for its own nodes. An update sets the
level's pending flag and its written flag. While a transfer is pending and
none is in flight, the ring copies the staging registers into the held
registers and toggles its request. The core sees the request through a
two-flop synchronizer, copies the held registers into its configuration
registers in one cycle, and toggles its acknowledgement, which returns
through a two-flop synchronizer. The held registers do not change while a
transfer is in flight, so a second update during a transfer is kept in the
staging registers and sent when the first is acknowledged. The latest update
always takes effect, and no transfer carries a mixture of two updates.

The core uses its configuration from the start of a frame. The mask enable is
taken by ``u_mask`` when it sends the first mask of frame f, at edge
A(128f) + 1,118. A bank's offset
is the one held at edge F of a frame, and applies to all 64 bins of that
frame. A transfer
completes within 4 ``ring_clk`` periods plus 4 ``clk`` periods of the update
edge, the ``ring_clk`` edge at which the nodes act on the registered
``ring_update``. An update kept in staging behind a transfer completes within
8 ``ring_clk`` periods plus 4 ``clk`` periods of its own update edge.

Status transfer
~~~~~~~~~~~~~~~

Each level's core sends its status by its own toggle handshake at ``clk``
edges E0 + 257 + 256k (k = 0, 1, ...), where E0 is the first ``clk`` edge at
which ``rst_n`` is high, and at no other time. With ``test_mode`` high the
reset synchronizers are bypassed and the sends fall at edges E0 + 255 + 256k
of ``scan_clk``, which then clocks the core. A send carries the counts as
they stand before its edge, so a count that changes at the send edge or
later goes with the next send. A level skips a send while it sees
``ring_rst_n`` low or while its previous send is unacknowledged. A send
reaches the ring within 4 ``ring_clk`` periods, so after either reset the
status is in the ring within 258 ``clk`` cycles plus 6 ``ring_clk`` periods
of both resets being released. The ring keeps the last status received, and
an update loads it into the status nodes.


Resets
------

Both resets are asserted asynchronously and released through each level's
own two-flop synchronizers. Each must be held low for at least 100 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - State
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - datapath, SRAMs
     - cleared, new epoch after the sweep
     - unchanged, traffic continues
   * - core configuration
     - mask enable 1, offsets 0x1000, then the held configuration is sent
       again if the written flag is set
     - kept
   * - cadence count, flag count
     - 0
     - kept in the core, and sent again at the next send
   * - ring shift bytes, ring status
     - kept
     - 0
   * - staging and held registers
     - kept
     - kept (not reset)
   * - pending and written flags
     - kept, and pending is set again if written is set
     - 0
   * - handshake toggles and synchronizers, both sides
     - 0
     - 0

A cadence error restarts only the datapath. The cadence count rises by one,
the configuration and the handshakes are untouched, and each bank's FLAGS
node keeps the count of the last complete frame of the old epoch until the
first frame of the new epoch is complete.

Each side clears its own handshake flops asynchronously with its own reset,
and clears them synchronously with the other domain's reset, which it sees
through a two-flop synchronizer. A configuration register therefore loads in
one cycle or not at all, whichever reset falls.

A configuration transfer in flight when either reset falls is either completed
or dropped. After ``ring_rst_n`` alone the core keeps either its previous or
its new configuration, never a mixture, and it keeps it until the next update.
After ``rst_n`` alone the core returns to the reset values and, if a
configuration has been written since the last ``ring_rst_n``, receives the
held configuration again within 8 ``ring_clk`` periods after both resets have
been released. After ``ring_rst_n`` followed by ``rst_n`` the core therefore
uses the reset values until the next update. Note that an update copies the
shift bytes, which ``ring_rst_n`` cleared, so read the ring back by shifting
alone if the core is to keep its configuration.

No port takes a transfer while the logic behind it is in reset. Samples are
taken from edge E0 + 264, where E0 is the first ``clk`` edge at which
``rst_n`` is high (see :doc:`specification`). With ``test_mode`` high the
reset synchronizers are bypassed, and samples are taken from edge E0 + 262.
The ring acts on the registered controls from the third ``ring_clk`` edge
after ``ring_rst_n`` rises, so a shift registered at the second edge acts at
the third; with ``test_mode`` high it acts from the first edge, on the
controls registered at the edge before ``ring_rst_n`` rose. The input
registers of ``ring_shift``, ``ring_update`` and ``ring_in`` have no reset
for this reason.


Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where
     - Outcome
   * - any two-port SRAM
     - The schedule never reads a word in the cycle that it is written. The
       SRAM wrapper asserts this in simulation.
   * - delay line
     - A sample is written two cycles after it is accepted, into a word that
       the frame being analysed has already read.
   * - reorder SRAMs
     - The next frame writes each word after the current frame has read it,
       and the forward stage reads each word at least one edge after the
       analysis has written it.
   * - overlap-add
     - Each accumulator is read and rewritten once per frame and tap, but
       the first term of an output (t = 3) is written without a read, and
       the last (t = 0) is not written back, since the finished sum leaves
       through the output register. Every write lands before the next read
       of that word.
   * - history
     - The window is read ahead of the new power, its first group 14 cycles
       ahead. The sorting
       network takes 32767 in place of the oldest value and places the new
       power by rank at its end, and the new power is written into that slot
       after the window has been read.
   * - bin store
     - In every four cycles the SRAM takes one mask read at edge M + 2 + 4i,
       one bin write, and one read and one write of the forward transform's
       first delay line, each at its own edge. The access that a mask read
       would meet moves to the one edge left free.
   * - ``ring_shift`` with ``ring_update``
     - The ring shifts and the update is ignored.
   * - update against ``rst_n``
     - The update is kept in the staging register and sent once both resets
       are released.
   * - update during a transfer
     - Kept in staging and sent after the acknowledgement. The latest wins.
