Run 041: the top's cells at the tree stage
==========================================

Trials of the top's flow to the end of hold repair after the tree (``make frlrx-cts``), each in a
clone of commit 3c05dde with a build folder of its own and run 040's routed partition views. The
RTL is that of run 039. Each trial changed only the flow files named below.

Why: run 039's top read 53.5% utilization against 52%. With 5,618 um2 of SRAMs in 21,405 um2 of
core less the partitions, 52% allows 5,512.6 um2 of cells, taps included, against run 039's
5,842.3 um2. Run 040 showed that the die cannot grow enough, so the cells must shrink.

Diagnosis
---------

The cell mix of the first trial's database after the tree, read by master and by instance name,
held three large items that do not come from the RTL:

* 750 ``BUFx24_ASAP7_75t_L`` clock buffers (328 um2). Left to choose, the tree builder takes one
  buffer for every level::

      [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_L.
      [INFO CTS-0051] Sink buffer is BUFx24_ASAP7_75t_L.
      [INFO CTS-0052] The following clock buffers will be used for CTS:
                          BUFx24_ASAP7_75t_L

* 634 dummy loads (``clkload*``, 85 um2) that the tree builder adds to balance its leaves.
* 6,480 ``BUFx2_ASAP7_75t_R`` hold buffers (473 um2) from the hold repair after the tree. The
  platform bars the HB delay cells with every other xp cell, and only the ECO's sessions had
  freed them. At FF with a 1.44 fF load and a 10 ps input slew, ``HB4xp67`` gives 42.1 ps for
  0.102 um2 against the BUFx2's 16.7 ps for 0.073 um2 (Liberty tables).

Trials
------

Cells after the hold repair that follows the tree (um2, taps 192.2 included), and the worst hold
that the repair left at FF and SS::

    trial                                         cells    hold buffers        func hold      shift hold
    as built (BUFx24 tree, dummy loads)         5,802.4   6,480   473.3     +3.8 / +12.1    -6.8 / +11.2
    HB cells freed for the repair               5,688.5   3,513   359.3     +3.6 / +12.1    -6.9 / +10.6
    and no dummy loads                          5,590.0   3,371   344.8     +6.6 / +11.1   -12.4 / +10.6
    HB cells and a BUFx12 tree                  5,515.2   3,052   312.3     +7.8 / +10.8   -22.1 / +15.7
    all three                                   5,427.2   2,937   300.5     +8.6 / +10.1   +10.0 / +17.6

Hold buffers are the cells that the repair names ``hold*``. A miss left at FF in shift is repaired
by the ECO's sessions, as in runs 039 and 040.

A buffer list of BUFx8, BUFx12, BUFx16f
and BUFx24 left the tree builder on BUFx24 for 750 of its buffers (5,690.5 um2), and a tree of
BUFx8 alone put the ``cfg_clk`` registers at a mean of 469.9 ps against the tree script's target
of 390.8 ps, so neither was taken further.

The tree script's arrivals (``FLW-0945``, the corner of the tree stage) stayed within those of the
BUFx24 tree, here of run 040 and of the trial without dummy loads::

    tree                        core_clk registers      cfg_clk registers     partition pins
    BUFx24 (run 040)            37.3 to 603.9, 560.0    433.9 to 470.9, 448.1   316.7 to 316.9
    BUFx24, no dummy loads      36.4 to 584.5, 561.2    420.5 to 458.4, 434.9   315.3 to 315.5
    BUFx12, no dummy loads      36.4 to 583.2, 551.6    420.1 to 453.2, 436.1   315.3 to 315.5

Fix
---

Commit 1b369ce takes all three: ``CTS_BUF_LIST`` of BUFx12 with ``-dont_use_dummy_load`` in the
top's ``clock.mk``, and the HB cells freed in ``flow/common/hold_repair.tcl``, which only the top
runs. The estimate for the routed top is 5,427 um2 plus what the ECO adds. Run 040's ECO added
84.5 um2 to the 5,772.0 um2 that its tree stage left, which would end at about 5,512 um2, at the
limit, so the routed figure decides (run 042).

No layout picture was kept: the trials' databases were overwritten by later trials in the same
folders. The routed top with all three changes is pictured in run 042's record.

Not checked here: setup after the tree (the tree stage's report reads the unaligned tree), clock
slew, and anything after the hold repair.
