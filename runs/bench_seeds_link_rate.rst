Testbench, the link-rate workload over 200 seeds
================================================

The link-rate figure stood at 737,386 ppm, the mean of seeds 1 to 10. A
second implementation of the workload, written from *Essexite-RTR plan*,
section Throughput, alone, gave 733,086 ppm over 144 tables (standard error
437 ppm), about 4,300 ppm less, and its saturated run gave about 6,000 ppm
less than the plan's mean of seeds 1 to 10. The question was whether the
figure rests on a detail of the testbench that the plan does not state, or
on the seeds.

What was compared
-----------------

The testbench's workload was read line by line against the plan's table
of draws. Every draw that moves the figure is stated in the plan and is
drawn as stated. Four points of the plan's wording did not say exactly
what the testbench does, and the plan now says it.

======================  ========================================  =================================
Item                    Testbench                                 Plan before this change
======================  ========================================  =================================
route table             ``traffic_generator.sv`` lines 121-138    as drawn
flows                   lines 141-176: a try draws ``dest`` over  "a destination and flow label
                        64 entries, a 16-bit label and a VC, and  that the table routes to that
                        is kept if any hop count routes it to     output", the draws not given
                        the output, 20,000 tries at most
hop count               lines 160-167 and 187: uniform over the   "the counts at which its flow's
                        counts 1 to 4 at which the route, worked  route is legal"
                        out at each count, reaches the output
queue time              line 204: cycle 1000f/781 of the frame,   "at the slot of its first flit"
                        rounded down, 1 or 2 cycles before
                        slot f
output, VC, length      lines 184-188 and 195-207                 as drawn
hash and legality       ``model/router_model.sv`` lines 106-138   in *Essexite-RTR interface*, as drawn
slots, credits          ``link_source.sv`` lines 74-80, 133-147,  as drawn
                        156-180; ``link_receiver.sv`` line 74
frames and figure       ``workload_runs.svh`` lines 19-21, 31-42  as drawn
                        and 58; ``router_tb.sv`` line 444
random stream           ``random_stream.sv``, one xorshift        not given
                        stream a seed
======================  ========================================  =================================

The queue time is the one rule in which the plan and the testbench
differed. In a copy of the cycle model that queues each packet at slot f
itself, the mean of seeds 1 to 200 moved by +163 ppm on the testbench's
draws and by +83 ppm on the model's own, each with a standard error near
200 ppm, so it does not move the figure.

The runs
--------

``make bench-seeds`` at commit ``1d850c9`` ran seeds 1 to 200, four at a
time on four cores, in 9 minutes, and every seed ended ``BENCH PASS``::

    mean     732766 over 200 seeds
    deviation 4944 between seeds, error of the mean 350
    lowest   712943, seed 101
    highest  741931, seed 16

The saturated runs were made with ``make bench-one TEST=saturation SEED=n``
for seeds 1 to 200 at the same commit. The cycle model of the built design
(``router_model --run --speedup 2 --pair any --queue 16 --vector --frames
20 --slot-rule --fabric-hops-from 1 --upstream-delay 4 --seed n``) was run
on the same seeds on the testbench's draws and with ``--own-draws``, which
keeps every rule of the workload and replaces the testbench's generator
with the model's own. ``make bench-seeds`` on release 1.5's RTL (``rtl/``
of the parent of commit ``4622bca``, given as ``BENCH_RTL_DIR``) gave the
same figure on every seed.

=====================================  ====================  ====================
Figure, ppm                            Seeds 1 to 10         Seeds 1 to 200
=====================================  ====================  ====================
link-rate run, mean                    737,386               732,766
standard deviation between seeds       3,053                 4,944
standard error of the mean             965                   350
lowest                                 732,812 (seed 9)      712,943 (seed 101)
highest                                741,856 (seed 1)      741,931 (seed 16)
cycle model, testbench's draws         737,613               732,840
cycle model, own draws                 730,280               732,526
saturated run, mean                    745,513               737,346
=====================================  ====================  ====================

Seeds 1 to 10 happen to lie 4,620 ppm above the mean of 200, about three
standard errors of a mean of ten. The 200-seed mean is within 240 ppm of
the cycle model's on both generators, and within one standard error of
the second implementation's 733,086 ppm, so the workload as the plan
states it gives the figure. The testbench's saturated mean over seeds 1 to
200 is also 8,166 ppm below that of seeds 1 to 10, which accounts for the
other offset.

What changed
------------

``make bench-seeds`` now runs seeds 1 to 200 and prints the standard
deviation and the standard error. The plan gives the draws of a flow, the
hop counts at which the route is worked out, the queue time and the random
stream, and it gives the figure over 200 seeds. The README, the
integration notes, the release page and ``signoff/pending`` carry the new
mean. Sign-off still runs seed 1 alone and reads 741,856 ppm, and the
throughput miss stays open against 780,000.

What was not run
----------------

The workload as it was sent before the slot rule, and the testbench of that
time, were not run beyond seeds 1 to 10. No layout, netlist or sign-off run
was made. ``signoff lock`` was run and passed, and the full sign-off was
not run. The second implementation's figures were taken as given, and its
single tables were not compared with the testbench's seeds.
