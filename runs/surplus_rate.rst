.. ===========================================================================
.. surplus_rate.rst : throughput with unread reconstructed lines
.. ===========================================================================

==================================================
Run Record: Throughput with Unread Rec Lines
==================================================

1. Result
=========

A reconstructed frame taller than the upscaler needs sends rec lines past the
last row that a filter tap reads, in every stripe. The block takes and
discards them at the end of each stripe, so the source stream waits. Run
surplus_rate measured the source rate of four cases with unread rec lines
against the workload frames, which have none.

The run used a scratch copy of the bench at commit 8e42965 (not committed):
the workload test took its case from a ``+case`` plusarg and skipped the rate
floor and the idle check, with both streams always valid and score_tready
held high as in the workload run. ``signoff run signoff/hawkbit_pqe.toml
--only bench`` on that copy passed every run.

2. Figures
==========

The rate counts source pixels from the first source beat taken to the last,
per 1000 core cycles, divided by the two lanes. The cases and their rates
are listed below.

==========  ===========  ===========  =============  ============  ============  =========
Case        Source       Rec          STEP_H/STEP_V  Stripes       Unread rec    Pixels per
                                                                   lines each    kcycle per
                                                                   stripe        lane
==========  ===========  ===========  =============  ============  ============  =========
workload    1024 x 192   684 x 128    43691/43691    2             0             998.5
unitrows    256 x 32     172 x 40     43691/65536    1             6             975
tall        2560 x 16    1280 x 12    32768/32768    5             2             969
surplus6    3072 x 24    1024 x 22    21845/16384    6             14            922
surplus8    4096 x 8     2048 x 16    32768/32768    8             10            776
==========  ===========  ===========  =============  ============  ============  =========

The log lines of the two largest losses read as follows.

.. code-block:: text

   case surplus6 frame 0: 81408 source pixels in 44128 core cycles
   case surplus8 frame 0: 36352 source pixels in 23412 core cycles

The loss grows with the unread lines against the source lines of a stripe.
surplus8 has 10 unread rec lines for 8 source lines, and falls to 776. The
figures also hold the start and end of each stripe, which frames of few
lines feel most, and no case separates the two.
