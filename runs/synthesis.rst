Synthesis and the number of decay multipliers
=============================================

The shard's only sizing parameter, ``DECAY_MULS``, sets how many 24 x 16 decay multipliers each shard has.
We synthesized the shard at 2 and at 4 with the flow's own script (``make synth LEVEL=orchid_shard``, ``DECAY_MULS=2`` on the command line for the trial), and simulated the bench on a copy of the RTL with the default changed to 2.

Figures
-------

=========================== ============ ========== ==============
Figure                      DECAY_MULS 4 DECAY_MULS 2 Limit
=========================== ============ ========== ==============
Shard cells after synthesis 31,514       23,826     planned 24,000
Shard flops                 2,988        2,634
Hot-key run, 1,000 events   2,961        5,902      3,000 cycles
Alert latency               17           18         18 edges
=========================== ============ ========== ==============

The top's own logic is 16,608 cells at synthesis, with the shards as blocks.
Each multiplier costs about 2,000 cells, so 2 comes nearest the planned 24,000 cells.

Choice
------

We keep ``DECAY_MULS = 4``.
With 2, a pair of volumes shares one multiplier in two passes, and a single key takes an operation only every sixth cycle.
The bench's hot-key figure is then 5,902 cycles for 1,000 events, against the specification's bound of 3,000.
The shard at 4 is 31% over the planned cell count and well inside the 48,000 cells of its size limit.

Not checked
-----------

- The hot-key and latency figures at 2 come from a scratch copy of the RTL, since the bench may not override parameters. No layout was made at 2.
