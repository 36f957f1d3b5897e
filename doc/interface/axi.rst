AXI4 port
---------

The AXI4 slave on ``clk`` carries 128-bit data, 4-bit IDs and a 28-bit byte
address (256 MiB). Every beat goes whole to one channel and becomes one DRAM
burst there, so the unit of work inside the block is the beat, not the
burst. ``WUSER`` and ``RUSER`` carry seven SEC-DED check bits per 32-bit
lane, with the lane's word address folded into them. ``AWREADY``, ``WREADY``
and ``ARREADY`` are driven from registers, and they are low during a core
reset and its restart (see Resets).

Transfers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - accepted values
   * - ``AxID``
     - any of 16
   * - ``AxADDR``
     - Any byte address. A WRAP burst must start aligned to its size.
   * - ``AxLEN``
     - 0 to 255 for FIXED and INCR, and 1, 3, 7 or 15 for WRAP
   * - ``AxSIZE``
     - 0 to 4 (1 to 16 bytes)
   * - ``AxBURST``
     - FIXED, INCR and WRAP
   * - ``WLAST``
     - Not checked. The number of beats comes from ``AWLEN``.

The port has no ``AxLOCK``, ``AxCACHE``, ``AxPROT`` or ``AxQOS`` signals, and
every access is a normal, non-exclusive access. Beat addresses follow the
AMBA AXI Protocol Specification, section A3.4.1 (Address structure), including
an unaligned first beat of an INCR or FIXED burst.

For example, a WRAP burst with ``AWADDR`` ``0x4038``, ``AWSIZE`` 2 (4 bytes)
and ``AWLEN`` 15 covers the 64-byte window ``0x4000`` to ``0x403F``. Its
sixteen beats are at ``0x4038``, ``0x403C``, ``0x4000``, ``0x4004`` and so on
up to ``0x4034``. A 16-byte WRAP4 from ``0x3030`` has its beats at
``0x3030``, ``0x3000``, ``0x3010`` and ``0x3020``, which go to channels 3, 0,
1 and 2.

Address map and lanes
~~~~~~~~~~~~~~~~~~~~~

Let ``A`` be the address of a beat. Its channel is ``A[5:4]`` and its burst
address inside that channel is ``A[27:6]``. Lane ``k`` of the beat is
``WDATA[32k+31:32k]`` (bytes ``4k`` to ``4k+3``) with its checks in
``WUSER[7k+6:7k]``, and it is stored as word ``k`` of the burst. The checks of
lane ``k`` are the data checks of the lane XORed with the address term of its
word address ``{A[27:4], k}``, both as defined under Codes. ``RDATA`` and
``RUSER`` use the same layout.

A narrow beat goes to the channel of its 16-byte-aligned address. Four 4-byte
beats of an INCR burst inside one 16-byte block are therefore four partial
writes to the same burst, one after the other.

Write beats
~~~~~~~~~~~

A lane is strobed when any of its four ``WSTRB`` bits is set. Unstrobed lanes
of a beat are ignored entirely. They are not checked, not written and never
reported as errors.

.. list-table::
   :header-rows: 1

   * - beat
     - result
   * - all 16 strobes set, no address fault
     - Full write of the burst.
   * - some strobes set, no address fault
     - Partial write. The channel reads the old burst, corrects it and
       replaces the strobed bytes.
   * - no strobe set
     - Nothing is written, and there is no error.
   * - address fault
     - Nothing is written. The burst's B is SLVERR, and the error log
       records the fault.

A strobed lane with a single-bit error (data or check bit) is corrected by
its channel and logged as a corrected write. A strobed lane with an
uncorrectable error is stored poisoned, with its data bytes as received,
logged, and makes the burst's B SLVERR. In a partial write each lane follows
the poison rule below. Errors that the merge finds in the old data are logged
as merge events, also in lanes that the write replaces whole, but they never
change ``BRESP``.

.. list-table:: Poison rule of a partial write, per lane
   :header-rows: 1

   * - lane strobes
     - stored word
   * - all four set
     - the new word, poisoned if the new word is uncorrectable
   * - none set
     - the old word, poisoned if the old word was uncorrectable
   * - some set
     - the merged word, poisoned if either the old or the new word is
       uncorrectable

Fold check
~~~~~~~~~~

Before a write beat is sent to its channel, the port computes for every
strobed lane the syndrome ``s_k``, which is the received checks XORed with
the checks recomputed from the lane's data and word address. The beat is an
address fault when all three of these hold:

* at least one lane is strobed,
* every strobed lane has the same ``s_k``,
* that ``s_k`` is nonzero and of even weight.

A wrong address changes the syndrome of every lane by the same even-weight
value, while data errors differ from lane to lane. An address fault is not
written at all, because even a poisoned write would land on another owner's
data. It is logged as an address fault and counted in ``UNCORR_COUNT``. The
other beats of the burst are written as usual. Every beat that is not an
address fault goes to its channel with each lane's address term XORed out of
its checks.

.. list-table:: Fold check cases
   :header-rows: 1

   * - beat
     - syndromes of the strobed lanes
     - result
   * - one strobed lane with a single-bit data error
     - one data column, odd weight
     - Written and corrected. B is OKAY.
   * - one strobed lane with a double-bit data error
     - one nonzero even value
     - address fault
   * - all four lanes poisoned by the master (checks XOR ``0x7F``)
     - ``0x7F`` in every lane, odd weight
     - Written with every lane poisoned. B is SLVERR.
   * - two strobed lanes with different even syndromes
     - two different values
     - Written with both lanes poisoned. B is SLVERR.
   * - checks computed for another address
     - one nonzero even value in every lane
     - address fault

As an example, take a full beat to ``0x9200`` whose lanes 0 to 3 hold
``0x00000000``, ``0x11111111``, ``0x22222222`` and ``0x33333333``. The
correct lane checks are ``0x00``, ``0x77``, ``0x7D`` and ``0x0A``, which is
``WUSER`` = ``0x15F7B80``. A master that computed the checks for ``0x9400``
sends ``0x24``, ``0x53``, ``0x59`` and ``0x2E`` (``WUSER`` = ``0x5D669A4``).
Every lane then has the syndrome ``0x24``, which has weight 2, so the beat is
an address fault. Nothing is written to channel 0, the B is SLVERR, and the
error log gets source 4, kind 6, address ``0x0009200`` and syndrome ``0x24``.

Write responses
~~~~~~~~~~~~~~~

There is one B per burst, and B responses leave in AW acceptance order,
whatever their IDs. A burst's B is issued only once every beat of the burst
has had its command and data accepted by its channel, or has been dropped as
an address fault or a beat without strobes. A read accepted after that B
therefore returns the write's data.

``BRESP`` is SLVERR (``2'b10``) when any beat of the burst was an address
fault or had an uncorrectable strobed lane, and OKAY otherwise. Note that
SLVERR does not mean that nothing was written. A burst of four beats whose
third beat is an address fault, for example, has its other three beats
written.

A busy channel delays the B of every later burst. If ID 3 writes one beat to
channel 0 and then one beat to channel 1 while channel 0 is still busy with
earlier traffic, the second burst's B waits for the first.

Reads
~~~~~

Every beat of an AR burst is one read of a whole burst from channel
``A[5:4]``. ``RDATA`` always holds all four lanes, also for a narrow read,
and ``RUSER`` holds their checks with the address term folded back in.

.. list-table::
   :header-rows: 1

   * - lane read from the DRAM
     - ``RDATA`` lane ``k``
     - ``RUSER`` lane ``k``
     - ``RRESP``
   * - clean or corrected
     - corrected data
     - data checks XOR address term
     - OKAY unless another lane is uncorrectable
   * - uncorrectable, or stored poisoned
     - data bytes as read
     - data checks XOR address term XOR ``0x7F``
     - SLVERR

R beats leave in AR acceptance order across all IDs and channels, so the
AXI4 order within one ID holds as well. ``RID`` is the burst's ``ARID``,
``RLAST`` is set on the burst's last beat, and ``RRESP`` is given per beat.

Flow control and performance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - write data beats taken ahead of their address
     - 2
   * - write bursts waiting for their B
     - 32 bursts, and ``AWREADY`` falls once the burst in progress and two
       more addresses wait
   * - read beats between AR and R
     - 64 beats, and ``ARREADY`` falls once the burst in progress and two
       more addresses wait
   * - sustained full-strobe INCR write stream over all channels, refresh
       at the default interval
     - at least 970 W beats per 1,000 cycles
   * - read latency, from the first ``dfiN_rddata_valid`` of a burst
       (cycle 0) to the first cycle with ``axi_rvalid`` for its beat, with
       nothing ahead of it holding the R channel
     - at most 12 cycles (11 by design)
