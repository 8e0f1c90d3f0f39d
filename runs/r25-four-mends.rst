r25 Four design mends laid out at every level
=============================================

Four faults were found at the block's ports with input that the interface
allows: read data left over from before a core reset taken as a refill,
credits lost behind a backlog of tenants, every lane hung on a full chip, and
one pool spilled and refilled without end with the host idle. Their mends
(8c664bb) change the stack's DRAM port, push side and pop scheduler and the
top's credit counters and quota unit, and every level was laid out again from
a clean build folder. The lane's sources are unchanged, so its build repeats
release 1.0's.

The build ran in a clone whose checkout moved from 2443a4a (lane) through
0254b74 (stack) to 1bfcf30 (top) while it ran. Every layout input (RTL,
constraints, flow scripts) of the three commits equals 8c664bb's, and the
stamps, which hash content, agree. The partitions were built with
``make gds-LEVEL views-LEVEL`` and the top with ``make gds-fla_top``, and each
level's sign-off was run on its own, not by one ``make signoff``.

Bench
-----

Sign-off's design check allows at most 12 bench runs, and the new tests made
17 (the lane's first sign-off failed on it). A run now may chain tests, each
after a core reset, and the 12 runs are: ``workload``, ``quota,credit_backlog``,
``dram,idle_dram``, ``axi_errors,stray_read_error``,
``core_reset,stray_read_okay``, ``ring_reset``, ``merge``,
``full_chip +seed=35``, ``headcache``, ``malformed`` and ``random`` at seeds 1
and 2. Each chained run was run on the RTL of 2443a4a (the mended modules
replaced by their old files) and fails for its fault's reason:

.. code-block:: text

   quota,credit_backlog   tenant 63 in-use ... reads 272 (00000110), expected 16 (00000010)
   dram,idle_dram         40 spills and 41 refills in a window of 4000 cycles from 3328 cycles after the hosts stopped
   axi_errors,stray_read_error  error status 2 and lost pointer count 16 after error answers with nothing outstanding
   core_reset,stray_read_okay   lane 0 granted pointer 4a0fa0b7 that was never freed into the block
   full_chip +seed=35     full chip with room in the DRAM regions of pools 0 and 1: host traffic stalled for 4001 cycles

All 12 pass on the mended RTL. A mutant run of the top on the bench of
1346efd, before the credit tests were merged, left mutant 16 (a lane's free of
one tenant missed by the credit count). The backlog test now ends with every
tenant freeing on every lane, and a copy of the credit counters that drops
lane 1's frees of tenant 52 fails it. r25's mutant runs: lane 96.7% (control
100%), stack 96.7% (control 95%), top 100% (control 90%, survivors 101 and 105
as in the known weaknesses).

The rate with pools held in DRAM is read from the workload run's refill window
(reads of 2 to 40 cycles, writes of 20 to 120): 1,022 allocations and 592
frees a kilocycle, against 770 and 622 before the mends. The top's locked
limits now require 4,000 of each, so both stand in ``signoff/pending``.

Layout
------

.. code-block:: text

   level      stage           cells    logic  buffers  ties   flops    scan clkgate macros  slvt%  cell_um2
   fla_lane   final           11576     9223     2289    64    2212    2212      21      2    9.6    1713.5
   fla_stack  final           51851    43850     7932    69    9175    9175     515      8    6.7    7769.2
   fla_top    synth           21590    20355     1233     2    4271       0       9      6   10.7    2863.9
   fla_top    final           29630    20499     9130     1    4271    4259       9      6    4.8    4095.8

The stack's final stage reads setup +1.2 ps (release 1.0: +9.6 ps). The
top's global route read setup -18.2 ps on the ``axi_rvalid`` port into the
stack; its route ended with 11 markers and its ECO (223 hold buffers, whole
reroute) with none, setup +8.8 ps and hold -0.7 ps at FF, and the final stage
with setup +6.1 ps and hold +2.9 ps. The mended credit counters keep 1,024
flip-flops where the old ones kept 512, and each tenant has a 12-bit adder,
so the top's synthesis gives 21,590 cells against release 1.0's 14,995.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``fla_lane``
     - SIGNOFF PASS, 28 checks
     - setup +16.9 ps, hold +5.9 ps, IR 0.35%, 20.2 mW
   * - ``fla_stack``
     - SIGNOFF OPEN, 27 checks passed; open: electrical
     - setup +1.2 ps, hold +2.6 ps, IR 0.28%, 82.8 mW; 10 pins at FF over 320 ps of slew, worst 323.0 ps at ``_65034_/A1``, all on one BUFx24's 65-pin net
   * - ``fla_top``
     - SIGNOFF OPEN, 25 checks passed; open: slack, electrical, levels, goals
     - setup +9.1 ps; hold -10.5 ps at SS, -0.4 ps at FF on ``scan_in[29]`` to ``u_lane_regs1.fill_data[27]``; 30 slew pins at SS, worst 379.7 ps at ``strip_buffer_288/A``; routing, DRC and LVS clean; IR 1.76% VDD and 1.95% VSS; 180.2 mW; refill rate 1,022 and 592

The runs above are the ``--record`` runs, whose figures are now in
``runs/signoff.csv``. Before them, ``make signoff-LEVEL`` runs of each level
failed on record, since the mends changed the bench's refill figures and the
top's cell area (4,095.8 against 3,038.8 um2) and power (180.2 against 176.6
mW); the lane's first run also failed the design check's limit of 12 bench
runs, and the top's read the stack's report of a run made before the stack's
pending row, so its levels check failed. The top's levels check is open
because the stack is.

Project checks (``make -k checks``): four-state, scan shift at every level,
hold buffers (lane 7.17%, stack 2.00%, top 6.47%), SLVT share, start
utilization, channels (widest 11.62 um), the proofs and the abstracts pass.
Flat timing fails:

.. code-block:: text

   func SS: insertion 575.4 ps, skew 60.6 ps, setup +1.2 ps, hold -10.2 ps (scan_in[29] hop)
            MISS u_lane3  delivered  310.6 ps, window 255 to 305 ps
   func FF: skew 54.0 ps; 21 misses
            MISS u_lane0..3  inside  121.7 to 142.8 ps, window 123 to 153 ps
            MISS u_stack     inside  167.9 to 192.0 ps, window 153 to 183 ps

Not done in this run: the hand-off folder (``make handoff``) and
``--release`` runs.
