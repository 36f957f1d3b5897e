R2 and R3: the merge path, and the partition's electrical limits
================================================================

Run R1 missed setup by 0.81 ns at sign-off on one register,
``u_merge.stage_old``, which selected the old or the new word for every byte
and check bit of the merge result and so fanned out through the whole
Reed-Solomon check tree into every merge entry. R2 took the partition to GDS
with the select moved into stage 1 (the bytes to keep are registered there,
and a new word enters with no syndrome, so the base needs no select). R3
added the second half of the fix: stage 1 now also registers the check bytes
of each data byte of the captured word, of the copy and of the syndrome, and
stage 2 only adds the four partial checks of the bytes it replaces. The
code is linear, so the sum equals the old check tree, and an assertion in
the merge compares the two in every cycle of the bench.

R2 ran on the merge change of ``eeb1e4b`` without the partial checks, with
the flow of ``4c142cf`` before port buffering, the free ``test_mode`` and
the chain removal. R3 ran on ``eeb1e4b`` and ``4c142cf``. Slow corner with
5% OCV, fast corner for hold:

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - setup at global route (ns)
     - +0.027
     - +0.212
   * - setup routed and extracted, before the ECO (ns)
     - -0.476
     - +0.410
   * - setup after the ECO (ns)
     - +0.193
     - +0.406
   * - hold at the fast corner after the ECO (ns)
     - +0.047
     - +0.050
   * - cells, cell area (um2)
     - 27,199, 526,443
     - 28,536, 550,387
   * - detailed route, ECO (s, 8 threads)
     - 998, 473
     - 839, 564

In R2 the worst path ran from ``u_merge.stage_syndrome[7]`` through the
corrected byte and eight levels of XNOR into
``u_merge.g_entry[0].g_word[1].data_q[35]``. In R3 that path is no longer
among the worst. The partial checks add 166 flops, and with the port
buffers the cell area grew by 24,000 um\ :sup:`2`. Extraction now takes 7 s; the 40 minutes seen once
before did not recur.

Sign-off ran ``slack`` and ``electrical`` on R2's database (``signoff run
signoff/mcdp_chan.toml -D build=... --only slack,electrical``). Its timing
agreed with the flow's to the picosecond, where R1 differed by 0.45 ns:

::

    figures: period_ns=7.5 setup_slack_ns=0.19293 hold_slack_ns=0.046854
    fail slew/func/slow_1p08V_125C: 222 pins over; worst u_merge.g_entry[3].g_word[1].u_word_gate.u_cell/SCE 3.371 ns (at most 2.507)
    fail port_buffers: 144 ports meet logic with no buffer or pad between: bist_refused, cfg_ref_en, ...

The slew misses sit on the ``test_mode`` net, which reaches the test enable
of every clock gate. The flow held ``test_mode`` at 0 by case analysis, so
repair never saw the net. The flow's constraints now leave ``test_mode``
free, as they already left ``scan_en``, with the same multicycle, and
sign-off still holds both at their functional values. Every port now gets a
buffer before repair. R3 was built with both, and its flow report reads
slew, capacitance and fanout clean; sign-off did not run on R3, whose
synthesis netlist the next run overwrote.

.. image:: images/r3_mcdp_chan_final.png

The picture is R3's routed partition.
