fassaite-armc design review
===========================

The plan was reviewed twice against the requirements, with the requirements and the plan
as the only inputs. Area and pin counts were checked against the floorplan, timing budgets
across the boundary and the corners, the clock and power plans and the design's own
hazards, each by working a concrete case through the plan. Each row gives the failing
case that was shown, its severity, the fix now in the specification (or why there is
none), and the test or run that covers it. A row stays open until that test or run exists and passes; the README
lists the rows still open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two uni 16x16 CUs with ``desc_valid`` held high: the second is accepted at once
       but can only issue 52 cycles later, so its latency is about 118 and differs
       within the class.
     - serious
     - ``desc_ready`` requires the oldest slot resident, a free result credit and the
       sequencer able to start the CU at its fixed offset; no descriptor waits inside.
     - bench ``test=workload`` (goals ``uni16_latency_excess`` and
       ``uni16_latency_spread``), ``test=classes``
   * - R2
     - The shared lane needs 32 reads and 24 writes in a 52-cycle CU on one macro port.
     - serious
     - Only the line that changes is reloaded; the shared lane takes the horizontal
       axial candidates of both bases, whose above pair never changes. With an even
       lane count no lane serves both bases, and at six lanes the write queues hold six
       words (row G3).
     - schedule model report (worst port occupancy per macro over every base
       fraction, streams at two to six lanes); ``test=workload`` (goal
       ``uni16_rate_excess``); ``make lanes-check``
   * - R3
     - Two-beat lane buffers behind one ``win_ready`` throttle the stream and overflow
       with beats in flight.
     - serious
     - Four-word write queue per macro (six words at six lanes); ``win_ready`` is a
       credit over the beats in flight. Each beat takes a credit from every lane, since
       its base is not known before it arrives; that costs at most a cycle of
       ``win_ready``.
     - ``test=workload`` with beats at full rate, bit-exact; schedule model
   * - R4
     - With five slots busy, the sixth window overwrites a slot still being read.
     - serious
     - A slot is released only after its CU's last pair load; ``win_ready`` holds off
       beats for it; a beat's slot field is checked.
     - ``test=slots``
   * - R5
     - Three or six lanes miss the throughput bound with whole candidates per lane.
     - serious
     - ``LANES`` is chosen from 2, 4 and 5; the specification states the miss at 3 and 6.
     - schedule model report; first synthesis record in runs/
   * - R6
     - A class change mixes two CUs' costs in the sorter.
     - serious
     - Frames of one length per class for every CU size; after a change of class the
       sequencer adds one frame of the old class, enforced through ``desc_ready``.
     - ``test=classes`` (every class pair back to back, latency per class constant)
   * - R7
     - ``rec_`` traffic after an acceptance delays the template read.
     - serious
     - Two reserved read cycles after acceptance; ``rec_`` beats wait in a queue whose
       older entries are overlaid on the template.
     - ``test=rows``
   * - R8
     - A bottom-row segment that fills line-buffer words only in part needs a
       read-modify-write.
     - minor
     - The ``rec_`` queue merges partial words by read-modify-write, one beat at a
       time, inside the ``rec_`` rate bound.
     - ``test=rows`` (unaligned segments across an 8,192-sample row)
   * - R9
     - A 27.6 um lane channel is too small for the lane.
     - serious
     - West strip about 24 um, tiles about 71 um wide with 37 um channels, row gaps
       used; density per region reported, at most 75% at placement.
     - floorplan check in CI; density report of the first placement
   * - R10
     - The cell estimate was low against the machine's one-level capacity.
     - serious
     - First synthesis must stay under 110,000 cells; ``LANES`` chosen from 2, 4, 5.
     - first-synthesis record in runs/
   * - R11
     - A synchronous reset cannot reach registers behind a closed clock gate.
     - serious
     - Every gate enable is ORed with the synchronized reset.
     - four-state reset simulation from a random start; ``test=reset_both``
   * - R12
     - Ports accept transfers during the reset synchronizer's delay; a ``rec_`` beat
       right after release is lost.
     - serious
     - Handshakes are gated by the synchronized reset; ``rec_valid`` and
       ``ring_in_valid`` stay low for six cycles after release (bench assertion).
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both``
   * - R13
     - The latency table left out the lane stagger.
     - minor
     - Stagger of 0, 0, 1, 1, 2 in the table; total 69 of 72.
     - ``test=workload`` (goal ``uni16_latency_excess``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A registered ``desc_ready`` is decided before the descriptor's class is known, so
       a CU of another class raised in the first possible cycle could mix with the last
       costs of the previous CU.
     - serious
     - The port rule keeps ``desc_data`` stable while ``desc_valid`` is high. The
       sequencer takes the waiting descriptor's class from the previous cycle and
       assumes a change of class when no descriptor was waiting.
     - ``test=classes`` (a descriptor raised in the first allowed cycle after a change
       of class)
   * - S2
     - A slot could count as resident while its words still wait in the lanes' write
       queues, behind lane reads.
     - serious
     - A slot is resident only when every lane reports that none of its words is
       queued and window fill's own pipeline is empty of it.
     - ``test=slots`` (windows arriving just in time)
   * - S3
     - Configuration writes close together are lost, since the ring has no
       backpressure and each write waits for a handshake.
     - serious
     - ``CONFIG`` lives in the ring domain and is copied to the core by a handshake
       that runs continuously, so a write never waits; the last value always arrives.
     - ``test=ring`` (writes back to back during traffic)
   * - S4
     - The asynchronously cleared synchronizer output drives the port handshakes and
       synchronous logic directly, so a reset that falls just before an edge can leave
       ``desc_ready`` metastable at the partition.
     - serious
     - Two ordinary flip-flops follow the asynchronously cleared pair, and only their
       output is used; the minimum reset length grows to eight cycles.
     - ``test=reset_core``, ``test=reset_both``; crossings check
   * - S5
     - A CU with one uni-predicted and one bi-predicted base has no defined schedule or
       latency.
     - serious
     - Such a CU is of class B; the uni-predicted base runs its second pass idle.
     - ``test=classes`` (both mixed orders)

ECO 1 review
------------

The change of release 1.1 (error flags cleared from the ring, specification section ECO 1)
was reviewed against the requirements, the specification, the release 1.0 interface
specification and the ring node's RTL, with the same method.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``slot_error`` is set, traffic stops and the flag's clock gate closes. The clear
       sits on the D input for one cycle with no edge, and the flag stays set for good.
     - serious
     - The clear opens the flag's own enable (error, clear or reset). ``rec_overflow``
       leaves window fill's group gate for the free clock, since widening that gate
       would reload every register behind it; ``slot_error`` was on the free clock
       already. The ECO copies the flags' whole input cones.
     - ``test=ring`` (clear with the block idle and in mid-traffic) on the patched RTL
       and, through gate-level simulation, on the ECO's netlists; equivalence of the
       ECO netlist with the patched RTL
   * - E2
     - Write A's clear is loaded and lands, an error sets the flag again, and write B
       arrives before A's acknowledge. B finds its pending bit still set, the
       acknowledge clears it, and B's clear never lands.
     - serious
     - A pending bit is cleared only by the hold load that takes it, so B's clear waits
       for the next round.
     - ``test=ring`` (two clears, the second at every ring cycle of the first one's
       round, with an error between them)
   * - E3
     - After a core reset a wrong-slot beat sets ``slot_error``, and a clear written
       20 ns after the reset rides the first copy. If the core ignored that copy, the
       flag would stay set.
     - serious
     - The core applies every copy, the first after its reset too. A clear written up
       to 62.9 ns before the reset ends can land after it and clear an error set in
       between; the interface specification bounds that window and leaves the order
       free inside it.
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both`` (reset swept over
       the clear's round at sixteen points, a clear in the first cycles allowed after
       each reset)
   * - E4
     - The routed release 1.0 database is full of fillers. With every cell locked the
       new cells find no site, and removing fillers looks like moved cells.
     - medium
     - The ECO removes the fillers and fills again. The frozen check does not count
       fill; the six swept cells are listed under ``except``, and the configuration's
       goals bound the cells added, removed, moved and resized.
     - ``fassaite_armc_eco1`` groups ``frozen``, ``placement`` and ``goals``; run record
       of ECO 1

These cases were worked through and found sound as planned. The clear reaches the core
within one round and shows in ``STATUS`` within about 160 ns. No copy carries a clear
twice. A ring reset in any cycle of a round applies or drops the loaded clear. An error in
the clear's cycle wins, and scan shift bypasses the new logic. The clear's route from the
ring node to the flags was not checked against 709 ps in the review, since the plan gave
no placement for it; the ECO's layout meets it (specification, section ECO 1).

ECO 2 review
------------

The change of release 1.2 (a 70 ps clock path slew limit, specification section ECO 2)
was reviewed against the whole plan and the requirements before the ECO was built. The
release 1.1 layout was then measured under the limit, and the plan was made again from
that list, since it named register-tree nets as well as the SRAM branches.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A lane macro's new buffer stage takes its advance from about 80 to 60 ps at SS,
       which is under 42 ps at FF against 63 ps of input hold, uncertainty and derate,
       so hundreds of address and write-data pins need hold buffers.
     - serious
     - Each macro's advance at SS stays within 10 ps of release 1.1, and a hold fix on
       an SRAM input stops the ECO. A buffer on lane 1's SRAM clock wire cost 19 to
       21 ps of advance, so that branch was planned again: its clock buffers hang on a
       second driver beside the lane root's driver, at the same depth.
     - ``make eco2-macros`` (advance at SS and input hold at FF of each macro, before
       and after, failing over 10 ps); sign-off ``slack`` on the ECO layout; run record
       of ECO 2
   * - C2
     - Moving a tap nearer the root can cross the lane's clock gate, which clocks the
       macro while the lane is gated, and brings the long wire back.
     - serious
     - No tap moves nearer the root and no SRAM clock crosses a gate. The new drivers
       hang on the input net of the driver they split, which is below the same gate.
     - ``make eco2-gates`` (each SRAM clock pin's gate against release 1.1's, planted
       fault ``sram_gate``); equivalence of the ECO netlist with release 1.1's patched
       RTL; sign-off ``gatesim`` on the ECO netlist
   * - C3
     - Ordinary repair sizes cells first, which the ECO forbids, and goals fixed from the
       failing pins alone leave no room for repair buffers.
     - medium
     - Repair inserts buffers only, on the data nets of missing paths that start or end
       below a net the ECO changed, with every other cell and net untouchable. The goals
       come from the plan with an allowance of eight repair buffers, and more stops the
       ECO.
     - ``fassaite_armc_eco2`` groups ``frozen`` and ``goals``; repair counts in the run
       record of ECO 2

Not shown by the review, and measured on the ECO layout instead: the port registers'
distance from the mean arrival after the roots lose load, and the upper end of the
advance window.

ECO 3 review
------------

The change of release 1.3 (spare cells in the routed release 1.2 layout, specification
section ECO 3) was reviewed with the same method. In this section S1 to S5 name the
ECO 3 review's findings, not the second review's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The leaf rule was judged on the ECO session's own timing, with no margin against
       sign-off. The leaf that captures ``g_lane[3].u_lane.u_loader.low_odd[1][15]``
       has +0.6 ps of hold at FF, and one spare flop on a 5 um branch costs about
       0.7 ps there. The ECO 2 repair session read that same path at over 6 ps.
     - serious
     - The ECO sessions are first brought to sign-off's timing: the same RVT, LVT and SLVT
       libraries, the clock gates' clock arcs timed in every state, the platform's via
       resistances set before extraction, and the extraction made by OpenROAD from a
       DEF and timed by OpenROAD's timer, because the router's own extraction and timer
       differed from sign-off's by up to 9 ps on the worst 20 paths (the repair session
       of ECO 2 never read its extraction back and timed on wire estimates). A leaf
       takes a spare flop only if
       at least 1 ps of hold at FF and of setup at SS remains after the addition, and
       the leaf of ``low_odd[1][15]`` takes none. Sign-off times the layout before the
       goals are set.
     - correlation table of the ECO session against sign-off (worst 20 paths at SS and
       FF) in the run record of ECO 3; sign-off ``slack`` on the ECO 3 layout (runs 20,
       21 and the release run 23)
   * - S2
     - The group grid gave the ring node no half pitch, so on a 20 um grid it got zero
       or two ``ring_clk`` spare flops, while ECO 1 alone added four ring flops.
     - serious
     - The ring node is a region of its own with three groups, which hold six
       ``ring_clk`` spare flops. The spare check fails when a clock domain has fewer
       spare flops than its quota.
     - spare table; the spare check seen to fail on a layout with one ring group
       removed
   * - S3
     - Spare flops on a leaf that clocks port registers move those registers' clocks.
       They are 32.3 ps from the mean arrival against the 35.5 ps limit, and two spare
       flops on 8 um branches add about 4.2 ps at SS.
     - medium
     - No spare flop joins a leaf that clocks a ``clk`` port register. Every ``ring_clk``
       leaf clocks some of the 30 ``ring_*`` port registers, whose bar at 10 ns is
       500 ps (2.5 ps used), so S2's six ring flops stand on those leaves: for
       ``ring_clk`` the rule does not apply, and the spare check notes each such flop.
       Where no leaf within the rules lies within 25 um (the west strip holds only port
       registers and registers below enable gates), a leaf buffer beside a trunk pin
       clocks the group's flops alone.
     - the spare check; sign-off ``clocks`` on the ECO 3 layout (runs 20, 21 and 23)
   * - S4
     - About three quarters of a lane's registers sit below gates inferred from
       register enables. A spare flop placed there is clocked only while that enable is
       asserted, so a new bit made from it misses every cycle without the enable.
     - medium
     - Spare flops join only a leaf directly below a unit's group gate, a leaf of the
       ungated ``clk`` tree or ``ring_clk``. The spare table records the whole gate
       chain of each leaf.
     - the spare check seen to fail on a spare flop moved below an enable gate
   * - S5
     - The group was counted as 16 spare cells, while its list names 15.
     - minor
     - A group is one tie-low cell and 15 spare cells.
     - sign-off ``frozen``, the cells added against the goal set from the plan (runs
       20, 21 and 23)

ECO 4 review
------------

The change of release 1.4 (the descriptor error flag from the spare cells in metal only,
specification section ECO 4) was reviewed with the same method, before the map was made.
In this section F1 to F4 name the ECO 4 review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A 5% allowance on nets routed again fails the goal before any run. The map comes
       to about 110 to 125 nets, so 5% allows 5 or 6 more, while the router took up 16
       beside 388 planned nets in ECO 3's trial 6 and 13 beside 383 in its final layout.
     - serious
     - The allowance is an absolute 16 on top of the map's count (72 new, 39 tapped and
       11 tie nets, 122), so the goal is 138. The goals were set before the first
       sign-off run and not moved after it.
     - sign-off ``frozen`` and ``goals`` on the ECO 4 layout (runs 24 and 27); the map's net
       count in ``runs/eco4_map.txt``
   * - F2
     - Mending one scan link does not raise the block's hold: with the lane 4 to lane 3
       link at +5 ps the next is at +0.81 ps, and 17 of the 20 worst hold endpoints at
       FF are scan ``SI`` pins under 5 ps.
     - minor
     - The single-link repair is dropped from ECO 4 and the thin hold stays listed. The
       new scan links keep at least 5 ps of hold at FF.
     - sign-off ``slack`` (hold at FF) on the 1.4 layout against 1.3's (runs 24 and 27); the scan
       links in ``runs/eco4_map.txt``
   * - F3
     - A spare buffer cannot stand beside a net's driver, as spare cells do not move, so
       a tap on a net with under 20 ps of setup still carries up to 25 um of wire.
     - minor
     - A tap is judged with the wire to its spare included, on timing that agrees with
       sign-off's, and must leave 20 ps of setup at SS; each field bit is tapped once.
     - the taps in ``runs/eco4_map.txt`` (at least 39.9 ps); sign-off ``slack`` (setup
       at SS, runs 24 and 27)
   * - F4
     - Release 1.3's spare check misleads on 1.4: group 090 has no unused flop, so "a
       group lacks a kind" fires on unused cells alone, and with group 123's flops used
       the planted ring fault would leave the quota met.
     - minor
     - The 1.4 check counts kinds over used and unused cells, holds unused cells to the
       1.3 rules and used ones to ordinary logic; the ring fault removes group 123, which
       keeps the unused ``ring_clk`` flops.
     - the 1.4 spare check and its four planted faults in ``fassaite_armc_eco4`` (runs 24 and 27)

Release 2.0 review
------------------

Three defects were shown at the ports of release 1.4. Each row names the test that fails
on release 1.4's RTL and passes on release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - ``CONFIG`` at 0x0000, then both resets from the same instant at their minimum
       lengths, a window and a waiting descriptor from the first cycle after the core
       reset: ``desc_ready`` rises while ``ring_rst_n`` is still low, and the CU uses the
       old ``CONFIG``. The ring side loads its hold register at the first or second
       ``ring_clk`` edge after the pin falls, before its reset asserts, and the core takes
       that copy after its own, shorter reset.
     - serious
     - The core drops the first copy after a core reset. A round lasts six ``ring_clk``
       cycles, so the second copy comes from a load made after the ring side entered its
       reset.
     - bench ``test=reset_ring`` then ``reset_both_config`` (both resets swept over the
       round's phases, either pin a few ``clk`` cycles ahead)
   * - G2
     - A core reset of 8 to 31 cycles whose assertion falls while the status request is
       up and the ring has caught it: the reset drops the request, and ``status_hold``
       reloads 5 to 705 ps before the ``ring_clk`` edge that copies it (33 of 2,400
       resets), inside the one core period that the crossing's exception allows.
     - serious
     - A core reset lets a raised request finish its round, and a ring reset holds the
       status acknowledge high, so the hold register reloads only after the ring has
       copied it.
     - bench ``test=reset_core`` then ``status_core`` (768 resets, each followed by a
       ``STATUS`` read timed to catch a snapshot taken after the reset); ``make
       status-check`` (a checker bound to the ring node at every ring copy)
   * - G3
     - Six lanes under the sustained workload: 28 of 54 intervals above 44 cycles, worst
       52. Lane 2 serves both bases, so it takes every window write of both and reloads
       its lines for two vertical candidates, and its write queues run short of port
       cycles.
     - minor
     - With an even lane count each base takes half of the long runs and half of the
       short ones, so no lane serves both bases, and at six lanes the lane write queues
       hold six words. Five lanes are unchanged (synthesis gives the same netlist).
     - ``make lanes-check`` (the workload and bi16 runs at 2 to 6 lanes, windows ahead
       of the descriptors and together) in ``make signoff`` and CI; schedule model
