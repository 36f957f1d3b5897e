Partition port budgets
======================

``mcdp_chan`` is timed alone, with its own SDC, before the top is placed. Its
port delays stand for what lies outside it at the top: the corridor wire and
the top's register at the far end, or the corridor and the die's pins for
the DFI. Every port of the partition is on ``clk`` and is driven straight
from a register or goes straight into one, apart from buffers, so each budget
is the far side's share plus the wire plus a skew allowance. The figures are
slow-corner figures with 5% OCV.

The MCDP plan (section Pipeline and read latency) puts the buffered corridor
wire at about 1.7 ns for 2.2 mm, or 0.77 ns/mm. The corridor interfaces leave
each partition at the east end of its south edge (895 to 1,165 um), so
``u_chan3`` is the farthest from the width converters at the die's centre:
about 2.3 mm, or 1.8 ns. All four copies share one budget, so the farthest
sets it. A DFI wire drops 315 um straight down the corridor to the die's pin,
about 0.25 ns, plus a buffer at each end, 0.4 ns in all. ``scan_in`` and
``scan_out`` come 30 um down the north strip from the top's pins straight
above them, about 0.1 ns with a buffer. ``scan_en`` and ``test_mode`` have one
pin each at the die's centre and run along the strip to every partition, up
to 2.3 mm, the same 1.8 ns as the corridor.

A scan flop's clock-to-output and setup together take about 0.84 ns at the
slow corner, which we split as 0.55 ns and 0.3 ns. The skew allowance of
0.2 ns covers the difference between the top's mean clock arrival at its
registers and a partition's mean arrival at its own. The top's tree must
therefore reach each ``clk`` pin earlier than its own registers by the
partition's mean insertion delay. The partition's timing view gives the
earliest and the latest register (``min_clock_tree_path`` and
``max_clock_tree_path``, 2.08 and 2.63 ns at the slow corner for the routed
partition), and the flow takes their midpoint, 2.36 ns, against a measured
mean of 2.34 ns. The tree builder itself balances against the latest, so the
flow then delays each pin by a few buffers to meet the midpoint (see the
integration notes, section Clock trees).

.. table:: Budgets in func and mbist (ns, against the mean clock arrival)

   ============================  ==========================  =====  =====  ====  ========
   Partition ports               Far side                    Share  Wire   Skew  Budget
   ============================  ==========================  =====  =====  ====  ========
   ``dfi_`` outputs              PHY, 2.6 ns at the die pin  2.6    0.4    0.2   3.2
   ``dfi_`` inputs               PHY, 2.6 ns at the die pin  2.6    0.4    0.2   3.2
   corridor inputs               top register, clock to Q    0.55   1.8    0.2   2.55
   corridor outputs              top register, setup         0.3    1.8    0.2   2.3
   ``scan_in``, ``scan_out``     tester, 30% of 7.5 ns       2.25   0.1    0.2   2.55
   ``scan_en``, ``test_mode``    tester, 30% of 7.5 ns       2.25   1.8    0.2   4.25
   ============================  ==========================  =====  =====  ====  ========

The corridor inputs are ``rst_n``, ``req_``, ``wd_``, ``rd_ready``,
``cfg_``, ``dcmd_`` (less ``dcmd_ack``), ``bist_start`` and
``bist_background``. The corridor outputs are ``req_ready``, ``wd_ready``,
the ``rd_``, ``wrsp_`` and ``err_`` outputs, ``dcmd_ack``, the ``bist_``
status and ``idle``. Every ``-min`` delay is 0, as at the top.

In ``shift`` both clocks run at 40 ns and the tester drives every die pin at
30% of the period, 12 ns. The DFI and scan ports then take the tester's share
in place of the PHY's: 12.0 + 0.4 + 0.2 = 12.6 ns for ``dfi_``,
12.0 + 0.1 + 0.2 = 12.3 ns for ``scan_in`` and ``scan_out``, and
12.0 + 1.8 + 0.2 = 14.0 ns for ``scan_en`` and ``test_mode``. The corridor interfaces keep
their figures, because the top's register and the wire are the same at any
period.

What is left inside the partition follows from the period less the setup
uncertainty (7.27 ns). A corridor input has 4.72 ns from its pin to the first
register, a corridor output 4.97 ns from its register to the pin, and a DFI
port 4.07 ns. All of them cross only buffers and the wire to the register
beside the pin.
