..
   ============================================================================
   design_review.rst : faults found in the plan and their fixes
   ============================================================================

=======================================
Interference Map Builder: Design Review
=======================================

.. sectnum::

Plan review
===========

The plan of the block was reviewed against the requirements before design
work started, by working concrete cases through it and recomputing its
budgets. Each fault below was shown with a failing case and has been fixed in
the plan. The last column names the testbench run or flow step that covers
it (section 3).

===  ==================================  ========  ======================================  ========================
No.  Failing case                        Severity  Fix or reason for none                  Covered by
===  ==================================  ========  ======================================  ========================
1    With back-to-back fields, slot j    High      A three-entry field context queue       random
     of field f reaches the update                 travels with the slots, and the slot
     engine at beat 44 + j, after                  configuration is latched once per slot
     fields f + 1 and f + 2 have                   and held until the slot drains.
     started. Settings latched at each
     field start are then overwritten,
     and all updates go to the wrong
     (tx, rx) entry.
2    The last field of a slot needs up   High      The slot stays open through beat        fields
     to 10 beats after its last sample             CLOSE_BEAT of its last field, and the
     before its latest window closes               front end streams at least 10 beats
     (offset 15, last lag). Idle gating            after a slot.
     stopped the ingress, so those
     windows never closed, or closed on
     the next slot's samples.
3    At full load the stream carries     High      No update is dropped. Slots issue       backpressure
     one message per cycle, its whole              against credit from a 16-entry FIFO,
     capacity. One low cycle of                    the energy unit pauses, and
     ``upd_ready`` in 16 filled the                ``s_axis_tready`` falls before an
     8-entry FIFO for good, and later              unread snapshot could be overwritten.
     low cycles dropped updates,
     last-of-field messages included.
4    Eight banks of 16.72 um in          High      The macro region is sized from the LEF  floorplan check,
     mirrored pairs with 14 um channels            views at about 195 um, with the lanes   placement run
     need 190 um, but the east 55% of a            in the west 95 um. Channels of at
     290 um core is 159.5 um. Narrower             least 14 um hold the wrappers and hold
     channels get no taps, so the                  buffers, and the floorplan check
     wrappers had no room.                         enforces their width.
5    A control reset alone in field 10   Medium    A control reset ends the slot in the    resets
     of a 32-field slot made later                 core. Started fields finish with their
     fields latch the default schedule,            latched context, and later fields of
     k and noise floors while the lanes            the slot are ignored.
     stayed enabled, which wrote 672
     wrong updates.
6    A neighbor's scheduled beam         Medium    Scheduled beams are latched per slot.   slots
     changes from 5 to 9. Its share                On a change all 32 share words are
     entry keeps the power of beam 5               rebuilt from the power banks before
     until beam 9 is measured, so the              the slot's first update.
     other neighbors' SINR is wrong by
     up to 10 in log2 for many fields
     or for good.
7    Scan chains confined to one clock   Medium    A chain may pass from control to core   scan stitch report, scan
     domain split about 2,250 control              flip-flops through a lockup latch, and  shift simulation
     flip-flops and 16,900 core                    chains are cut to equal length.
     flip-flops into chains 7% apart at
     LAGS = 4, 21% at LAGS = 5 and 26%
     at LAGS = 2, beyond the 10%
     balance.
8    The share word was forwarded        Low       The word is forwarded only when the     fields
     whenever its read came before the             next group's beam equals that of the
     pending write, so a group on beam             pending write.
     4 took the word of beam 0.
9    A control read of another word      Low       Only the update engine's reads load     readback
     between an SINR bank's read (s +              the held word. Read-back data has its
     2) and write (s + 9) replaced the             own register and path in the wrapper.
     held word, and the write then
     stored three wrong entries.
10   The 16-entry energy queue peaks at  Low       Same-cycle bypass.                      workload, fields
     17 entries without a same-cycle
     hand-over to the update engine.
11   Quarter load is at least 0.25 of    Low       Idle is budgeted below its limit, now   idle, quarter, workload
     full load plus 0.75 of idle, so an            at 10% (second review, case 5).
     idle of 15% gives at least 36.25%
     at quarter load, over its limit of
     35%.
===  ==================================  ========  ======================================  ========================

Second review
=============

A second review of the plan found the five cases below. Each held for the plan
and has been settled.

===  ==================================  ========  ======================================  =======================
No.  Failing case                        Severity  Fix or reason for none                  Covered by
===  ==================================  ========  ======================================  =======================
1    Slot A's last field has closed its  High      Fixed. After a slot's last window       slots
     windows while some of its updates             closes, ``s_axis_tready`` stays low
     are pending. Slot B's first                   until the slot's last update has left
     field_start, 42 beats after A's               the update engine, so the next
     last one and with new codes and               field_start always starts a new slot.
     offsets written, finds the block
     busy and continues slot A, so B
     runs with A's configuration and
     wrong powers enter the map without
     an error.
2    The schedule row was read from the  Medium    Fixed. The whole schedule table is      random, slots
     registers at each field start                 latched with the slot configuration,
     while the rest of the                         which is stronger than two schedule
     configuration was latched. A row              pages.
     rewritten during the slot moved a
     neighbor's power into the wrong
     beam's entry, and a field_start
     between the two writes of a 40-bit
     row took a mixed row.
3    After a pause in slot issue, the    Medium    Fixed. The share write has priority,    backpressure, slots
     share read of the next group can              and the read and its slot wait one
     fall in the cycle of the previous             cycle.
     group's share write, for example
     after five cycles without credit
     or with fields 37 beats apart. The
     beams differ, so either the write
     is lost or the read returns a
     wrong word.
4    A clear command while the egress    Low       Fixed in the specification. Issued      clear
     FIFO holds updates with                       updates leave, unissued ones are
     ``upd_ready`` low left open                   discarded, and the cleared field has
     whether the FIFO is flushed, which            no last-of-field message. The
     breaks the valid/ready rule, or               scheduler must accept that.
     drains, which ends the field
     without a last-of-field message.
     The RTL, the model and the
     scheduler could each choose
     differently.
5    Quarter load is 0.25 + 0.75 (I +    Medium    Fixed. Each lane group has its own      idle, quarter, workload
     N), with N the slot power that                port and feed registers, each lane and
     does not scale with lanes, so the             the register file sit behind gates of
     limit of 35% needs I + N ≤ 13.3%.             their own, and the energy unit holds
     An idle budget of 13% left 0.3%               on disabled pairs. The routed block
     for N, while the sample register              reads 34.71% at quarter load and
     and its broadcast alone are about             5.20% at idle (run route-fp16), with
     3%.                                           N at 7.74%, over the planned 3% but
                                                   within the sum.
===  ==================================  ========  ======================================  =======================

Review of the power changes
===========================

Release 1.1 changed the plan to cut the slot power that does not scale with
the lanes: pair gates over the lane gates, a held select on the energy
unit's snapshot multiplexers, and a clock gate on each SRAM clock pin. The
changed plan was reviewed against the requirements alone, apart from the
design work on the changes, and the review found the four cases below.

===  ==================================  ========  ======================================  =======================
No.  Failing case                        Severity  Fix or reason for none                  Covered by
===  ==================================  ========  ======================================  =======================
1    A one-drive clock gate on each      High      The SRAM clock gates were dropped and   run power-select-pairs
     SRAM clock pin drives 25 fF with a            the pins hang on the register tree as
     357 ps transition, over the                   before. A trial build clocked the
     library's 320 ps, and its enable              macros 128 to 176 ps after the
     must settle about 200 ps before               registers' mean, beyond the skew
     the macro's own chip enable did.              limit of 60 ps.
2    The pair gate adds a gate level to  Medium    The tree is rebuilt around the pair     clock check, run
     the lanes' clocks, 58 to 71 ps at             gates. The routed block measures 360.8  power-select-pairs
     the slow corner, and the 40 ps                ps insertion and 42.5 ps skew on
     left under the 380 ps insertion               core_clk at the slow corner.
     limit does not hold it.
3    The pair gate's enable named a      Medium    The enable holds the core reset         resets
     flush but not the reset. With the             (``core_rst | clear_active``). The
     clear after the reset, no lane                plan names it, and the reset rule
     flop would see a reset edge from              now covers every gate on a
     a random start.                               flip-flop's clock path.
4    The pair gate saves power only      Low       The quarter-load run enables codes 0    quarter
     where both lanes of a pair are                and 1 on every chain, so four of the
     disabled. Codes 0 and 2 open half             sixteen pairs run. The plan names the
     of the pairs with one lane each.              codes, and its power table is taken
                                                   from the routed block.
===  ==================================  ========  ======================================  =======================

Review of the average floor
===========================

Release 1.2 writes an average of at least 1 (specification, section 4.5),
as an ECO on the routed layout of release 1.1 (specification, section 2.5.1).
The requirements, the changed specification with its ECO plan and the
interface document were reviewed apart from the design work, in two rounds.
The first round checked a plan with one floor flag and a 32-bit incrementer
in stage 4, and the second the plan that replaced it, with the floor split
between stages 3 and 4, after the incrementer missed setup on the routed block
(run eco-floor-increment). Both rounds found the arithmetic right in every
case they worked (P, x and k over their corners, and the aggregate change
1 − share). The faults below are those of the documents and of behaviour that
they left unstated.

===  ==================================  ========  ======================================  =======================
No.  Failing case                        Severity  Fix or reason for none                  Covered by
===  ==================================  ========  ======================================  =======================
1    An empty entry that takes x = 0,    Medium    Intended. The revision table of the     model tests, floor
     and an entry with P = 300, x = 0              specification says that release 1.2
     and k = 0, give 0 under the update            departs on purpose from the earlier
     rule of the earlier releases and 1            rule, and section 4.5 gives the new
     under release 1.2. The documents              one.
     did not say that the departure is
     intended.
2    The stage table of the update       Medium    Fixed. The table gives stages 3 to 6    floor, equivalence of
     engine still showed release 1.1's             with the energy x₄ of stage 4 and the   the ECO netlist
     data path. For P = 0, x = 0 and               entry P + F.
     k = 4 it gave P' = 0, against 1 in
     section 2.5.1.
3    A share window read after a write   Medium    Fixed in the interface document. A      case windows (bench run
     of SCHEDULED_BEAM, before the next            share entry follows the scheduled beam  +test=readback +seed=6
     slot start, shows the pair of the             that the last slot latched, and a       +then=windows)
     beam latched by the last slot, not            write shows after the next slot start
     the one in the register.                      has rebuilt the shares.
4    A clear during a share rebuild had  Medium    Fixed in the specification. The RTL     case rebuild (bench run
     no stated outcome. A rebuild that             stops the rebuild when the clear        +test=backpressure
     ran on would copy a power entry               begins (the clear holds the engine's    +seed=4 +then=rebuild)
     into a share word that the clear              halt, which resets the rebuild), and
     had already zeroed.                           section 7 now says so.
5    Section 2.5.1 said that P' lies     Low       Fixed. u, the average before the        model tests
     between P and x, which does not               floor, lies between P and x, and
     hold for P = 0 and x = 0.                     P' = max(u, 1).
6    The latency of 59 cycles was given  Low       Fixed. It names LAGS = 2, the size      workload
     without its LAGS, and the                     built.
     document's default is LAGS = 4
     (60 cycles).
7    The interface's revision section    Low       Fixed. It names the values of the       floor
     said that release 1.2 differs only            table and every later value derived
     in the floored values. The next               from them.
     update of a floored pair differs
     too (P = 0, x = 0, then x = 1000
     with k = 4 gives 1000 in release
     1.1 and 63 in release 1.2).
8    The revised plan named k "from      Low       Fixed. Both places take k as latched    random (k written during
     EMA_SHIFT" at stage 3. Read as the            at the slot start (section 3.1), as     a slot), floor
     register, a write of EMA_SHIFT                the RTL does, and a slot starts only
     during a slot would floor with one            with no update in flight.
     k in stage 3 and shift with
     another in stage 5.
9    The revised plan used x for both    Low       Fixed. The stage-4 energy is x₄, and    none (wording)
     E_j and the energy that stage 4               x stays E_j.
     holds, which is 1 for E_j = 0 and
     k = 0.
10   The stage table left out that the   Low       Fixed. The table names the shift as a   none (wording)
     shift is formed in stage 4 from               result of stage 4, tested before F is
     the P before the floor.                       added.
11   The width table said that E_j is    Low       Fixed. It says at most.                 none (wording)
     below LAGS × 2^23, which it
     reaches when every sample is
     −2048 and every chip 0.
===  ==================================  ========  ======================================  =======================

Review of the spare cells and decap
===================================

Release 2.0 adds spare-cell clusters and decap cells to the floorplan
(specification, sections 8.4, 8.5 and 11.5), for a later metal-only ECO. The
requirements, the specification's floorplan sections with the plan and the
integration notes' section on the metal-only ECO were reviewed apart from
the design work. The review worked three cases: a one-gate fix in the update
engine, a flip-flop added to the register file, and a cluster near the
centre band's west mouth, where the global route is short of tracks. It
found the counts, the reach, the keep-outs, the tie access and the decap
arithmetic right. The faults below are those that it showed.

====  ====================================  ========  ======================================  =======================
No.   Failing case                          Severity  Fix or reason for none                  Covered by
====  ====================================  ========  ======================================  =======================
P1    The integration notes told an ECO to  High      Fixed in the integration notes. The     run eco-spare-trial
      free a spare's input and connect it,            ECO script clears the flag on what it
      but the spare cells and their tie               changes and sets it again on what
      nets are dont_touch, and the                    stays spare.
      database refuses any new connection
      to them (``flow/spare_cells.tcl``).
P2    The own checks know spares by the     High      Fixed in the integration notes: a       run eco-spare-trial
      name ``spare_``. A spare that an ECO            taken spare is renamed out of           (the check fails on the
      takes keeps that name, so the gated-            ``spare_``. The floorplan check does    taken cluster)
      flop share and the scan check leave             not read a list of taken spares yet,
      it out, and the floorplan check                 which the first ECO must add.
      fails it for being untied.
P3    The ``[frozen]`` table that the       High      Fixed in the integration notes: the     run eco-spare-trial
      notes gave kept placement, which                table keeps base layers and the wires   (frozen check)
      catches moved and removed cells but             of M8 and M9 (M1 takes new vias onto
      not added ones, so an ECO that took             the pins), and lists a taken flip-flop
      filler sites would pass as metal-               under its except by both names.
      only. A taken flip-flop fails the
      clock-tree keep.
P4    A taken spare flip-flop was allowed   Medium    Fixed in the integration notes: it      not covered: the trial
      to stay off the chains, which breaks            joins the shortest chain with SE on     did not stitch its
      full scan, and stitching it was said            ``scan_en``. Chains of 1,378 and 1,379  flip-flop
      to lengthen a chain without a bound.            stay within one flip-flop.
P5    Section 8.1 placed the register file  Medium    Fixed. Section 8.1 gives the centre     run route-2.0-base
      north-west in the lane region, where            band.                                   (placement by unit)
      the lattice is coarse. The routed
      block has every ``u_regs`` cell east
      of x = 84 um, most in the centre
      band.
P6    Section 11.5 said that the dense      Medium    Fixed. Section 11.5 gives the capacity  read-through of run
      clusters serve a fix of about 30                by kind of cell and says that the       eco-floor's cells
      gates, like release 1.2's floor.                floor would not fit.
      That fix took AND3 to AND5 gates,
      which no cluster holds, and 11
      buffers, against four in the
      clusters near its registers.
P7    The decap need of 224 pF was derived  Medium    Fixed in section 11.5, which states     pending decap-droop
      and then not met: 121.7 pF holds the            the shortfall. The bound rests on
      clock network's charge to 129 mV,               capacitance that no analysis of the
      against the 70 mV bound, and the                block covers and stays open (pending
      plan said nothing of it.                        item decap-droop).
P8    The plan did not say how clusters     Medium    Fixed. Section 8.4 and the notes say    run route-2.0 (5 edges
      and decap are treated where the                 that spares and decap block M1 only,    over, all on M2)
      global route is short of tracks.                which carries no signal route, and
      Clusters stand near the centre                  that a fix there may need a detour.
      band's west mouth, where three edges
      are over.
P9    Section 8.4 gave a cluster of 61      Low       Fixed.                                  floorplan check (mix)
      sites, 3.3 um wide. The cells take
      58 sites, 3.13 um.
P10   Section 11.5 left free area for the   Low       Fixed. The free area serves the timing  read-through
      ECO stage, but a metal-only ECO may             repairs.
      take no site.
P11   The comments of                       Low       Fixed. The comments name the settings.  read-through
      ``flow/decap_cells.tcl`` gave the
      first trial's distances, not the
      settings in force.
====  ====================================  ========  ======================================  =======================

Review of release 2.1
=====================

Release 2.1 adds STATUS.SAMPLE_HELD and function revision 2 in ID (interface
document, sections 5.3 and 11) as a metal-only ECO with spare cells on release
2.0's routed database (specification, section 12). The requirements, the
changed specification and interface document, the RTL patch, the ECO script
with its list of taken spares and the ECO's sign-off configuration were
reviewed apart from the design work, while the ECO's layout was still being
routed. The review worked set against clear, read against clear and each reset
through the RTL, simulated the patched ingress for set against clear, a clear
and a core reset, and evaluated the ECO's gate netlist against release 2.0's
on random register states. The flag, its clear, STATUS bit 3 and ID bits 1:0
came out as the patched RTL gives them, and no other register input or output
changed beyond the scan inputs that the two new flip-flops take over. That
evaluation does not replace the equivalence check. The faults below are those
that the review showed, with figures from the timing report of the ECO stage,
whose flow analysis reads release 2.0's worst setup as +8.4 ps where sign-off
gave +6.6 ps.

====  ====================================  ========  ======================================  =======================
No.   Failing case                          Severity  Fix or reason for none                  Covered by
====  ====================================  ========  ======================================  =======================
R1    The clear of SAMPLE_HELD must reach   High      Fixed in the ECO script. The clear is   run eco-2.1, signoff
      the flag within one core_clk period,            decoded from the write registers'       imb_eco (slack)
      from the cfg_clk edge that starts               outputs next to them, the cluster's
      the write to the next core_clk edge.            double-drive OA21 takes the long wire,
      The write registers stand at the                and two gates remain from the clear to
      north edge (``u_regs.w_held`` at y =            the flag. The flow's report no longer
      173 um) and the flag beside the                 lists the path among the ten worst
      sample port (86, 84 um), 118 um                 core_clk endpoints, so it has at least
      apart, and cfg_clk reaches the                  +21.6 ps. No multicycle exception may
      launching register 40 to 54 ps after            relieve this path, because the RTL
      core_clk reaches the flag. Taken                clears at the first core_clk edge.
      from the register file's write
      decode through five spares of drive
      1, the path missed setup by 114.7 ps
      at the slow corner in the ECO's
      first routing, and by 47.5 ps after
      a first rework.
R2    The flag is a port register.          Medium    Fixed in the ECO script. The flag's     signoff imb_eco (slack,
      ``s_axis_tvalid`` reaches it through            copy of ``s_axis_tvalid`` passes the    fast corner), clock
      two gates with a minimum input delay            cluster's two inverters, and the path   check (port registers
      of 0 from the mean clock arrival,               holds by +11.2 ps in the flow. The      within 30 ps)
      and its leaf reaches it 18.7 ps                 flow's worst hold is +9.1 ps again, on
      after the mean at the fast corner,              a path of release 2.0.
      where release 2.0's worst port
      register was 13.1 ps off. The path
      held by 0.2 ps in the flow. Release
      2.0's worst hold reads +9.1 ps in
      the flow and +10.1 ps in sign-off,
      so such a margin lies within the
      spread of the two analyses.
R3    In release 2.0 the buffered           Medium    Fixed in part. The ECO script keeps     signoff imb_eco
      ``s_axis_tvalid`` (net19180, 85 um              the wire of every net that only gains   (slack), run eco-2.1
      on M6) has one load, the AND gate               pins and routes the new branch alone.
      ahead of the ingress clock-gate                 Sign-off reads +2.6 ps on these paths
      enables, which are the block's worst            (run eco-2.1), 4.0 ps below release
      setup paths: +6.6 ps in sign-off and            2.0: 2.2 ps from the tap's 1.5 fF on
      +8.4 ps in the flow on the same                 the input's wire, and 1.8 ps because
      database. The flag's tap adds a                 the register that the input budgets
      branch and an inverter to that net.             count from changed. The run record
      With the net's whole wire taken up              gives both paths.
      and routed again, these paths fell
      to +3.6 ps in the flow.
R4    The ECO takes the NAND2, AO21, OA21   Medium    Fixed. Section 11.5 gives the rule for  spare-cell check with
      and TIEHI of cluster c24 beside the             opened clusters, every site within 45   the taken list (make
      write registers. Sites near (122.8,             um of an untaken cell of each kind,     eco-checks)
      176.7) um at the north edge then lie            derived so that any one cluster can
      42.0 to 42.7 um from an untaken cell            give up every cell of a kind (44.4 um
      of those kinds. Section 11.5 of the             at worst on release 2.0), and names
      specification still asks for every              the north edge above c24 as the place
      site within 25 um of a whole                    with the least reserve (42.7 um after
      cluster, and the spare-cell check               release 2.1).
      passes the layout with a limit per
      kind of 45 um, which no document
      derives.
R5    The two flip-flops join chains 9 and  Medium    Fixed in the ECO script with the        scan check (make
      11, which then hold 1,379 flip-flops            cluster's buffer on that scan input.    eco-checks), signoff
      each, and each added QN stage                   The scan trace of the ECO's netlist     imb_eco (slack, shift)
      inverts its chain. In the ECO's                 passes with chains of 1,378 and 1,379.
      first routing the new scan input of             The shift simulation through every
      ``u_ingress.sample_held`` held by               chain must run on that netlist, since
      -0.7 ps at the fast corner.                     two chains changed length and
                                                      polarity.
R6    Software written for release 2.0 may  Medium    Fixed. The interface document           case held (bench patch
      write ones to STATUS, which was                 (sections 5.3 and 11) and the           of release 2.1),
      read-only: a register test that                 integration notes' section on control   read-through
      writes 0xFFFFFFFF to every address              software tell software to write
      (the project's own cases do so at               exactly 0x8 to clear the flag when it
      STATUS), or a read-modify-write of              starts and after each read that found
      STATUS. In release 2.1 such a write             it set, never to write back a value
      clears SAMPLE_HELD. The integration             read from STATUS, and to read after
      notes' section on control software              BVALID. The patched model and cases
      says nothing of the flag.                       expect the flag cleared by the
                                                      register test's write of all ones.
R7    Software that identifies the block    Low       Fixed. Section 11 of the interface      case held (ID read),
      by comparing ID with 0x494D4201 does            document says that software identifies  read-through
      not recognise release 2.1. The                  the block by bits 31:8 and takes bits
      interface document splits ID into               7:0 as the function revision, which is
      the block code and the function                 at least 1.
      revision, but does not say which
      part identifies the block across
      releases.
R8    Section 5.3 of the interface          Low       Fixed in section 5.3: beats offered     case held (bench patch
      document says that a clear never                after the clear has ended the slot do   of release 2.1), run
      sets the flag. In the first core_clk            not set the flag, and a beat held back  eco-2.1
      cycle of a clear the ingress still              in the clear's first core_clk cycle
      holds the slot open and                         does.
      ``s_axis_tready`` low for unread
      snapshots, so a beat offered first
      in that cycle sets it (simulation of
      the patched ingress).
R9    Section 11.5 of the specification     Low       Fixed. Section 11.5 names run           read-through
      gives the cluster counts of run                 route-2.0, whose floorplan check gave
      @@RUN@@, a placeholder that the                 the counts.
      edition of release 2.1 keeps.
R10   The ``[frozen]`` table lists both     Low       No change to the table. The spare-cell  spare-cell check
      names of each taken flip-flop under             check holds every taken spare at its    (taken), signoff
      its except, because they join the               spare's place with its master (taken    imb_eco frozen
      clock tree. The except is not tied              item), and the table's reason now says
      to one keep, so base layers no                  so.
      longer hold those two cells' place
      and master, and the ECO script's own
      check skips every renamed spare.
====  ====================================  ========  ======================================  =======================

Review of the speed-grade plan
==============================

Release 3.0 closes the block at 625 ps (1.6 GHz) and signs the same layout
off at 680 ps as well (specification, sections 1 and 9.1). The plan of the
speed grade, with the requirements and the 1.6 GHz limits, was reviewed
before the work, and the review found the five faults below. Each row gives
what release 3.0 does and the test or run that covers it.

====  ====================================  ========  ======================================  =======================
No.   Failing case                          Severity  Fix or reason for none                  Covered by
====  ====================================  ========  ======================================  =======================
S1    A stage between stages 5 and 6 of     High      No stage is added between a bank's      workload and random at
      the update engine moves slot s's                read and its write. Laid out for 625    both grades (field
      SINR write from s + 9 to s + 10, the            ps, the update engine's classes meet    cycles 32, every
      cycle in which slot s + 8 reads the             by +13.9 ps or more (run                update against the
      same single-port bank, 32 conflicts             timing-2.1-625), so the access table    model), bank
      per field with all lanes on. Three              and the share word's forwarding stay    assertions in every
      added stages put a share write-back             as in release 2.1 (specification,       run, each seen to fire
      and the next group's read in one                section 5.3). Each bank wrapper         on a forced collision
      cycle, 34 cycles per field with four            asserts that no read falls in a write   (run tests-3.0)
      distinct receive beams.                         cycle.
S2    Only the 20 worst paths of release    High      Fixed. Release 2.1's layout was timed   runs timing-2.1-625,
      1.1 were listed. Every path under 55            at 625 ps first: 209 endpoints in 22    pnr-3.0-a0 to a2
      ps at 680 ps fails at 625 ps, the               classes, each with its depth and
      stage-6 aggregate-change registers              cause. The ingress gate enables, the
      (about −22 ps) and the clear's write            lane accumulation and the energy
      data into the power macros among                select were changed in the RTL. The
      them.                                           others meet in a layout built for 625
                                                      ps, the aggregate-change registers by
                                                      +11.3 ps and the clear's write data
                                                      by more than +25 ps.
S3    Four or five added cycles give 64 to  Medium    Fixed. One cycle is added, the lanes'   workload (60 at LAGS
      66 cycles of latency at LAGS 4 and              term stage, so the latency is           2), ``make
      5, over the bound of 64.                        CLOSE_BEAT + 21: 60, 61, 61 and 62 at   lags-latency`` (62 at
                                                      LAGS 2 to 5 (specification, section     LAGS 5), synthesis at
                                                      2.10). No macro read is registered.     LAGS 5 (133,696
                                                                                              cells), runs tests-3.0,
                                                                                              pnr-3.0
S4    Registering ``held_clear`` in         Medium    Fixed. Its flip-flop is loaded with     held (run of quarter)
      ``cfg_clk`` moves the SAMPLE_HELD               the decode of the write registers'      at both grades
      clear one ``cfg_clk`` cycle later,              next state on the edge that loads
      so a STATUS read accepted with the              them, so it rises in the cycle of the
      write's last handshake returns 1.               write, and the clear still acts at
                                                      the middle edge (specification,
                                                      section 2.8).
S5    The lock held release 2.0's RTL,      High      Fixed. The lock holds the two limit     lock, design and bench
      constraints, flow and design file at            files and release 2.1's bench and       of both configurations
      680 ps, so any RTL change or 625 ps             cases. Each grade has its own           after the fold-in (run
      constraints failed the lock check.              functional constraints and design       fold-3.0)
                                                      file.
====  ====================================  ========  ======================================  =======================

Review of the power-recovery plan
=================================

Release 3.1 recovers on the release 3.0 base the power that the 1.6 GHz
grade cost, with function, pins, latency and timing kept (specification,
section 13, revision rows 3.1). The plan of that work was reviewed against the requirements,
with the specification and RTL of release 3.0 for facts. The review found
its arithmetic right (85.39 and 78.62 mW are 95% of release 3.0's full load)
and the five faults below.

====  ====================================  ========  ======================================  =======================
No.   Failing case                          Severity  Fix or reason for none                  Covered by
====  ====================================  ========  ======================================  =======================
P1    The main saving planned, narrowing a  High      Fixed. The saving is taken from the     runs pnr-3.1 (routed
      52-bit term register to 28 bits,                term stage itself, which run pnr-3.0    power split and sign-off
      does not exist: each lag already                step a2 added for 8.70 mW: the lanes    setup of each step, set
      registers two 13-bit terms. The only            add from the copy again, with one       beside steps a1 and
      known point under the power target              carry into the adder, and the energy    a2), power-split-3.0,
      (step a1 of run pnr-3.0, 80.841 mW)             select stays registered ahead. Full     views-3.1
      has +5.1 ps of setup, under the                 load is 80.098 mW at 1.6 GHz with
      floor of +10 ps.                                +21.1 ps of setup at sign-off.
P2    Gating the ingress port registers on  High      Item removed. The port registers stay   slots, resets and clear
      a registered slot condition loses               clocked while ``s_axis_tready`` is      on the RTL and on the
      the first beat of every slot: the               high at idle.                           routed netlist at both
      beat with field start is accepted                                                       grades (sign-off bench
      while the gate is closed.                                                               and gatesim)
P3    Changes judged at placement: step     Medium    Placement is a first screen only.       runs pnr-3.1, each step
      a0's placed setup was 25 to 31 ps               Power and the setup floor are judged    with routed power and
      off its sign-off figure, more than              on the routed block with the power      sign-off setup
      the 11.8 ps between +21.8 ps and the            check and the sign-off's slack.
      floor, and the clock network does
      not exist before the tree.
P4    Loading a lag's term register only    Low       Item removed, since the load            windows and fields on
      inside its window leaves the stale              condition was already built so, and     the RTL and the routed
      term in place a cycle after the                 the term register is gone in release    netlist
      window closes.                                  3.1.
P5    Isolating the sample broadcast at     Low       Item removed. No isolation was          routed cells in each
      each pair's branch costs about 1,600            tried.                                  record of run pnr-3.1
      gates, saves nothing at full load
      and would break the routed-cells
      row.
====  ====================================  ========  ======================================  =======================

Review of the lane path change
==============================

Release 3.1 removes the lanes' term stage of release 3.0, which changes the
form of the lane path, so the changed plan was reviewed on its own before it
landed, with the requirements and the candidate RTL for facts. The review
worked the lane pipeline cycle by cycle (odd and even offsets, windows that
close on the low sample and open on the high one, negated openers,
back-to-back fields, LAGS 2 to 5), the snapshot timing against the read
start and the snapshot hold, resets and clears in each cycle, and the power
and cell arithmetic, and found them sound but for the three faults below.

====  ====================================  ========  ======================================  =======================
No.   Failing case                          Severity  Fix or reason for none                  Covered by
====  ====================================  ========  ======================================  =======================
L1    Quarter load is 0.25 F + 0.75 (I +    Medium    The quarter ratio is the deciding       power check at both
      N), so 35% holds only while full                power figure of every step, and no      grades on every routed
      load F is at least 7.5 (I + N), 79.5            saving that scales with the lanes       step (runs pnr-3.1)
      mW at 1.6 GHz with release 3.0's                alone is taken below the term stage's
      fixed power. Taking 1.5 mW more off             removal.
      the lanes' subtrees after the stage
      is removed gives 35.02%.
L2    The third read-start cycle, kept so   Low       Fixed. ``make latency-check``           latency check and its
      that the latency stays at 60, is                requires 60, 61, 61 and 62 cycles at    test (run tests-3.1)
      checked by nothing: reading one                 LAGS 2 to 5, and fails on a copy
      cycle earlier gives 59 cycles, which            that reads one cycle early.
      passes the bench's bound of 64.
L3    The specification, the integration    Low       Fixed in release 3.1's documents, and   document review
      notes and the change itself still               the gate sentence corrected: the
      describe the term stage, and the                accumulator and snapshot gates open a
      accumulator and snapshot gate                   cycle earlier, on the decoded
      enables move a cycle earlier, from              controls.
      the registered flags to the decoded
      controls.
====  ====================================  ========  ======================================  =======================

Runs
====

The testbench runs named above hold the cases of the following table. Each run
checks every update message it receives against the reference model.

============  ======================================================================
Run           Content
============  ======================================================================
workload      At least 64 back-to-back fields at full load with the same pairs,
              reporting field_cycles, field_updates and update_latency_cycles. The
              energy queue occupancy is not observable at the ports and is covered
              only through the latency limit and the message checks. Its activity gives the full-load
              power.
idle          Clocks running with no silent slot, for the idle power.
quarter       Two codes on all chains (eight lanes), for the quarter-load power.
random        Random configurations with field_index and receive beams changing
              every field, chains on equal beams and on different beams of one group
              of four, and k and noise floors written during a slot.
backpressure  Random ``upd_ready`` gaps and long low bursts, slot issue pauses of
              every length from 1 to 8 cycles before a group. An overwritten snapshot
              shows only as a wrong message, since the bench does not look inside
              the block.
resets        Each reset alone and both together at their minimum length, in
              mid-traffic, from a random start state, in each step of a read-back,
              with an access in the first cycle after each reset.
clear         CLEAR during traffic with updates queued and ``upd_ready`` low, CLEAR
              during a clear and during a core reset.
readback      Window reads of random entries during full load, each value checked to
              be the old or the new one, and window reads during a reset or clear.
fields        Field_index sweeping and receive beams changing every field, a
              slot whose last field has offset 15 on every lane with
              ``s_axis_tvalid`` dropped right after the tail, chains on equal
              beams and on beams of one group of four, and the latency limit
              checked on every field.
floor         From release 1.2, in the run of clear with ``+then=floor``, after the
              clear case has passed: empty entries that take x = 0 on two chains
              of one beam, averages of 2^22 and 2^14 that decay under x = 0 with
              k = 1 down to 1 and stay there, exact energies of single bits under
              k = 0, silence under k = 8, 4, 2 and 1 that keeps averages above 1
              and under k = 0 that floors them, a share rebuild from averages of
              1, the message of every update, power, share and SINR window reads,
              and a clear followed by one silent update.
slots         Scheduled beams changed between slots with traffic, the schedule
              table rewritten during a slot, a new slot starting 42 beats after
              the previous slot's last field_start with a new configuration, field
              spacings from 32 to CLOSE_BEAT beats and pauses that make the share
              read meet the share write, framing errors, EMA corners and SINR
              saturation.
top           From release 2.0, in the run of random with ``+then=top``: constant
              samples of −2048 that drive lane energies to 2^24 and 2^23 into empty,
              floored and decaying entries under k = 0, 1 and 3, N0 at 2^32 − 1,
              and reads of the large entries (run mutants-2.0).
windows       From release 2.0, in the run of readback with ``+then=windows``:
              share windows read between a SCHEDULED_BEAM write and the next slot
              start, during the rebuild and after a write in a slot, SINR windows
              of adjacent beams, timed reads with the macro free and with issue
              stopped, and reads across a change of the working share word.
rebuild       From release 2.0, in the run of backpressure with ``+then=rebuild``:
              a clear aimed at rebuild reads 2, 10, 18 and 26, at the last share
              writes and just after the rebuild, then the share windows and the
              next slot's updates.
openers       From release 2.0, in the run of fields with ``+then=openers``:
              back-to-back constant fields whose lag sums are exactly 64, share
              and SINR reads with ``upd_ready`` held low.
held          From release 2.1, in the run of quarter with ``+then=held``: ID
              0x494D4202, and SAMPLE_HELD under traffic at full rate, beats while
              idle, a hold with no beat offered and a drain, which leave it clear,
              and under beats held for unread snapshots in the last field of a slot
              and in the second field of a slot behind a full egress FIFO. A beat
              first offered in each cycle around the start of a CONTROL.CLEAR that
              ends a held slot sets it up to the clear's first ``core_clk`` cycle
              and not later. Writes of STATUS with bit 3 at 0 or byte 0 not strobed,
              writes of 1 to other registers, a CONTROL.CLEAR and a control reset
              keep it, a core reset clears it, and STATUS is read and written in the
              first cycle after each reset. Writes of 1 meet a read, a held beat,
              each reset at its minimum length in each of the six cycles after the
              write, the first cycle of the synchronized control reset and each
              cycle around the end of a hold.
pipeline      From release 3.0, in the run of resets with ``+then=pipeline``: lanes
              with offsets 0 to 15, read right after their snapshot write, slots
              whose lane enables step through one lane, all, none, alternate pairs,
              alternate lanes and the odd lanes, a core reset swept over every
              cycle from before a field's last beat to seven cycles after its
              close, a core reset in a stream gap with every window half full, and
              a clear swept over twelve points with a one-cycle stream gap.
============  ======================================================================
