Memory BIST
-----------

Each channel has its own MBIST engine, which tests the channel's four SRAM
macros through their BIST ports. WQ32 and WQ16 hold the write queue, and RB32
and RB16 the read return buffer. The engine runs March C- on all four macros
at once, with the same address and data on each. It performs one operation per
core cycle, writing through port A and reading through port B, so every
address is read and written in strict March order and no read meets a write
in the same cycle. Each word read is compared with the expected pattern two
cycles later, in the buffer's own output register, which the test therefore
covers as well.

Software starts a run with ``MBIST_CTRL``, selecting the channels in the
channel mask and the background in the background field. The selected
channels run in parallel and take the same time. ``MBIST_STATUS`` reports
the outcome per channel.

Algorithm
~~~~~~~~~

The macros have 256 words each, and the run is the six March C- elements
below, with 10 operations per address. A run performs 1,280 writes and 1,280
reads on each macro.

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations on each address
   * - 0
     - 0 to 255
     - write 0
   * - 1
     - 0 to 255
     - read 0, write 1
   * - 2
     - 0 to 255
     - read 1, write 0
   * - 3
     - 255 to 0
     - read 0, write 1
   * - 4
     - 255 to 0
     - read 1, write 0
   * - 5
     - 0 to 255
     - read 0

"0" and "1" stand for a data word and its inverse, taken from the background.
The patterns are given on the 48-bit buffer word. The 32-bit macros hold bits
[31:0] and the 16-bit macros bits [47:32].

.. list-table::
   :header-rows: 1

   * - background field
     - "0" at an even address
     - "0" at an odd address
     - "1"
   * - 0 (solid)
     - ``48'h0000_0000_0000``
     - ``48'h0000_0000_0000``
     - inverse of "0"
   * - 1 (checkerboard)
     - ``48'h5555_5555_5555``
     - ``48'haaaa_aaaa_aaaa``
     - inverse of "0"

The checkerboard alternates between neighbouring bits of a word and between
consecutive addresses. It does not follow the macro's internal column and row
scrambling. To cover both backgrounds, software runs the test twice, first
solid and then checkerboard.

Duration
~~~~~~~~

A run takes 2,565 core cycles (19.2 us at 7.5 ns), counted from the cycle in
which the channel accepts the start to the cycle in which it reports done.
The channel accepts the start (cycle 0) six core cycles after the port accepts
the ``MBIST_CTRL`` write, and ``MBIST_STATUS`` holds done from two core cycles
after cycle 2,565.

.. list-table::
   :header-rows: 1

   * - cycles after the start is accepted
     - activity
   * - 1
     - channel busy, BIST enable still low, no memory access
   * - 2
     - BIST enable high, no memory access
   * - 3 to 2,562
     - the 2,560 operations of the table above
   * - 2,563
     - no memory access, last word read into the output register
   * - 2,564
     - BIST enable low, no memory access, last compare
   * - 2,565
     - done, channel no longer busy

The datasheet of the macros forbids any access in the cycle before and the
cycle after a change of the BIST enable. The sequence above keeps that rule
at the start and the end of a run.

Starting and refusal
~~~~~~~~~~~~~~~~~~~~

A channel accepts a start only while it is quiet. It is quiet when it holds no
request or write data in its input buffers, and its write queue, merge
entries, command queue, return buffer and converters are empty with no read
outstanding. Otherwise it refuses the start and sets its refused bit in
``MBIST_STATUS``. A refused start does not touch the macros. A start that
reaches a channel while its run is in progress is refused in the same way and
does not disturb the run.

The test writes over the whole write queue and return buffer, which is why it
needs an empty channel. No data that has been acknowledged on AXI can be lost
by a run. While the run lasts the channel takes no requests, and it takes them
again after done. Beats leave the AXI4 port in order, so traffic to the other
channels goes on only until a request for the channel under test reaches the
head of the write or read stream. That request and every later one then wait
for the end of the run.

Results
~~~~~~~

``MBIST_STATUS`` gives each channel's busy, done, fail, refused and
failing-macro bits, and the field table under Registers says how long each is
held. Fail is set when at least one read of the run differed from the expected
pattern. A failing-macro bit names the macro but not the address or the
element in which the fault showed. A stuck bit on a macro's read data, for
example, sets only that macro's bit, with either background.

Reset during a run
~~~~~~~~~~~~~~~~~~

A core reset aborts a run. The memory enables drop with the reset and the
BIST enable one cycle later, so the datasheet rule still holds. The results
return to their reset values (all zero), and the buffers' contents are lost.
Once the AXI4 readies have risen after the reset (Resets), the channel can
be tested again with a new start.
