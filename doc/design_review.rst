======================
mhb_core design review
======================

1 Scope
=======

The plan was reviewed before design work by reading and arithmetic only,
against the requirements, in reads that each looked for one kind of failure:
ordinary operation; limits, errors and mode changes; and budgets. A second
read of the plan later added the cases in section 3, and the plans of the
release 1.3 change, of the two derivatives and of release 1.7's change were
read in the same way (sections 4 to 7). Each row gives the failing case, its
severity and the fix taken into the specification, then the bench run,
assertion or layout check that covers it and that item's result in the last
whole sign-off run. Bench runs are named by their plusargs (test=NAME) and are
described in the testbench's README.

2 Findings of the first review
==============================

The findings are listed in the table below, with what covers each and its
result in SO18, the whole sign-off run on layout L15 (release 1.2).

====  ====================================================  ========  ====================================================  ==============================  ===========
No.   Failing case                                          Severity  Fix                                                   Covered by                      Result
====  ====================================================  ========  ====================================================  ==============================  ===========
R1    720p60 has 1,650 pixels a line, 412.5 clocks at four  high      character-granular timing generator, lines in phase   test=line_phase                 pass
      characters a clock (480p and 1080p24 likewise), and             0 and 2 alternately, two-pixel rotation in the video
      guard bands need per-character control                          path
R2    without frame lock the output's vertical timing       high      the first frame start after lock is lost restarts     test=acquisition                pass
      drifts against the input, and the 1,024-word buffer             the vertical count at a fixed lag (ACQ_LAG); the
      overflows and underflows every frame                            loop then holds line phase
R3    full-payload bursts build up 247 (24-bit) or 366      medium    the loop's set point keeps the lag inside the safe    test=worst_lag, test=buffer     pass
      (packed) words, and some lags overflow                          window for every burst shape (specification, section
                                                                      6)
R4    ten characters of packed pixels carry five pixels, a  high      at most four packed pixels a link clock; more is an   test=workload (1,000 words in   pass
      quarter more than the write port takes                          overflow that drops the rest of the line              1,000 link clocks),
                                                                                                                            test=errors, assertion in
                                                                                                                            mhb_link_rx
R5    a valid bit inside a gated stage stays at 1 after an  high      valid bits clocked every cycle, only the 120 data     test=bypass                     pass
      idle cycle, repeating the last word                             bits gated
R6    a cleared write pointer can reach the pixel side      high      link state synchronizer one stage shorter than the    test=link_reset,                pass
      before the link's reset state (a false fill of 1,398            pointers'; pointers used only while the link runs;    test=acquisition
      words), and the loop winds up while blank                       read pointers set from write pointers at the next
                                                                      lock; loop held while unlocked
R7    a pixel reset sends the PLL a reset word that may     high      the reset word is the default nominal 74.25 MHz; the  test=pixel_reset                pass
      lie outside its range                                           configuration is sent again before the timing
                                                                      restarts
R8    reloading the shadow after a link reset changes the   medium    the pixel shadow changes only on a commit; the        test=config                     pass
      format, and a reset during a request can load a mix             transfer register has no reset; no request while the
                                                                      link is in reset
R9    a plain via stack from three rails in four lands on   high      grid script builds stacks with jogs of at most 0.84   rule check on the routed DEF    pass
      a reserved Metal5 track, so those rails never reach             um on Metal2 or Metal4; Metal5 straps at most 1.0 um  (rails to TopMetal1, reserved
      TopMetal1                                                       wide between reserved tracks                          tracks), sign-off grid and lvs
R10   121 padded scan flops with port and clock buffers do  medium    each bypass stage gets the 250 um of corridor         floorplan check (bypass         pass
      not fit within 100 um of their pins                             nearest its pins                                      corridor), sign-off timing of
                                                                                                                            the bypass ports
R11   the unit estimates sum to 27,000 cells, so the        medium    the estimates are recalibrated at the first           no check, first synthesis       not covered
      sizing rule always stops at depth 24                            synthesis, and a shortfall corrects the planned       record in runs/
                                                                      size; nothing is padded
====  ====================================================  ========  ====================================================  ==============================  ===========

The smaller points of that review were taken into the plan without a separate
row: the pixel clock enters at the south centre; SRAM write pins lie up to
1.6 mm from the writer and hold into the SRAMs is repaired at both corners;
the centre channel's track budget is counted; 4,096-pixel-wide formats are
not supported; the disparity loop includes the zero and equal-count tests;
data-island packets are prefetched one packet ahead of the guard band; and the
interface specification states the outcome of a command and a burst write
meeting on one register and of sync loss before a burst's checksum (covered
by test=config).

3 Cases of the second review
============================

The second read worked six cases through the plan. Each held for the plan as
it then stood, and each fix below is in the interface specification. The
table gives what covers each case and its result in SO18, the whole
sign-off run on layout L15 (release 1.2).

====  ====================================================  ========  ====================================================  ==============================  ===========
No.   Failing case                                          Severity  Fix                                                   Covered by                      Result
====  ====================================================  ========  ====================================================  ==============================  ===========
S1    the loop, locked through 90 blank lines of 4K30,      high      the P and I terms change only on active lines, and    test=acquisition                pass
      integrates a false error of 540 words each frame                the held word is sent again on blanking lines
S2    after a format change the pixel clock stays at the    high      PLL_NOMINAL is part of the configuration; applying a  test=acquisition                pass
      old frequency, so the output runs four times too                configuration sends it with a toggle and waits
      fast                                                            SETTLE before acquisition
S3    a 10 ns link reset at an 18.56 MHz pixel clock can    high      the link stays stopped after a reset until the pixel  test=link_reset                 pass
      fall between two pixel edges, so the pixel side                 side's echo shows the stop
      never drops lock and shows stale words
S4    six back-to-back data packets arrive in 24 clocks     medium    a staging FIFO of four packets ahead of the packet    test=islands                    pass
      and need 48 to store, so some are lost                          SRAM; the link allows at most six packets in any 64
                                                                      link clocks
S5    a lane loss without reset stops writes while the      high      the link running state falls on lane or deskew loss   test=link_reset                 pass
      pixel side stays locked and steers on an empty                  too, and the pixel side drops lock from it
      buffer
S6    a pixel reset with the toggle already at 0 gives the  high      64 pixel clocks after a pixel reset ends the toggle   test=pixel_reset                pass
      PLL no edge, or an edge while the word changes                  changes once to announce the default word; toggles
                                                                      are at least 64 clocks apart
====  ====================================================  ========  ====================================================  ==============================  ===========

4 Cases of the release 1.3 change
=================================

Release 1.3's change of the deskew lock rule and its making in metal alone
were read for cases that could fail before any of it was written. The rule
is in the interface specification, section 2.3. The table gives each case,
what covers it and its result in SO19, the whole sign-off run on layout L16,
release 1.3's level. The bench runs are those of the ECO's patched
testbench, and the planted faults named in the table are those of the ECO's
own bench, which SO19 does not run. Release 1.3's level is
laid out on all layers from its own synthesis of the patched RTL (block
specification, section 13), so cases E9, E11 and E12, which concern the
change in metal alone on L9, do not arise in its build, and SO19's frozen
check has nothing to compare.

====  ====================================================  ========  ====================================================  ==============================  ===========
No.   Failing case                                          Severity  Fix or outcome                                        Covered by                      Result
====  ====================================================  ========  ====================================================  ==============================  ===========
E1    one bit error in one lane's AM stops the link side,   high      lock is lost only at the second unmatched marker      test=errors, 74.25 and          pass
      and the TV loses the picture while both lanes stay              with no matched pair between; a lone marker passes    18.5625 MHz; fails on release
      aligned                                                         and is ignored between packets                        1.2's RTL
E2    a marker error that changes the lane's running        medium    stated: the next character is a disparity error,      test=errors                     pass
      disparity costs the next header                                 so the packet whose SOP or header it is is lost
                                                                      while lock holds
E3    one lane's AM received as a data character            medium    lock holds; the AM and the data character are         test=errors                     pass
                                                                      ignored between packets
E4    a change of lane skew is found only at the next AM    medium    stated for either rule; the new rule passes at most   test=skew, moves of 1, 4, 5     pass
      pair, up to 8,192 characters later                              the 110 characters between that pair's markers        and 110 characters, one and
                                                                                                                            two words; planted faults
E5    unmatched markers in two pairs with no matched pair   medium    lock lost at the second; a matched pair between       test=errors                     pass
      between, or unmatched, matched, unmatched                       clears the count
E6    a lane loses alignment while the count is empty       high      lock is lost at once, as before                       test=link_reset; planted fault  pass
E7    a link reset or a new gain leaves the count at one    medium    the count is empty while the output is not ready,     test=link_reset                 pass
                                                                      so at every gain, and the link reset clears it
E8    an island packet whose header meets a stopped link    low       stated: dropped whole (interface specification,       test=islands; kills mutant 106  pass
      side and ends after it runs again (mutant 106)                  section 2.4)
E9    an ECO script in flow/eco/ runs inside the base       high      the ECO's scripts stay in eco/ and L10 is a flow      frozen check of the ECO's       n/a
      build, so the frozen check compares L10 with itself             variant of its own, started from L9's database        sign-off against L9's DEF;
                                                                                                                            L9's DEF rebuilt byte for byte
E10   an RTL change in place leaves release 1.2             high      the RTL and test changes are patches that make        release 1.2's sign-off in       pass
      unbuildable from this commit and unsigned                       applies to a copy                                     make signoff; lock check
E11   incremental routing moves untouched wires and clock   high      the patched nets are routed with every other net      frozen check over every         n/a
      trunks                                                          held and spliced in; twelve nets over a used          routing and supply layer, with
                                                                      spare's output pin are named                          the nets named; rules check
E12   the new logic spread over distant spares misses       high      the slot chain is packed into the two nearest         slack check of the ECO's        n/a
      setup                                                           modules, with their buf_4 on the long hops            sign-off
====  ====================================================  ========  ====================================================  ==============================  ===========

5 Cases of the compact derivative
=================================

The plan of the compact derivative (block specification, section 14) was
read for cases that could fail before its floorplan was built, and the
first layouts added C4 to C6. The table gives each case, what covers it and
its result on layout L17, in SO20, the derivative's whole sign-off run, and
in the project's own checks made with it. C3 and C6 give the results of the
named scratch builds G1 and CB1.

====  ====================================================  ========  ====================================================  ==============================  ===========
No.   Failing case                                          Severity  Fix or outcome                                        Covered by                      Result
====  ====================================================  ========  ====================================================  ==============================  ===========
C1    both clock trees span the whole macro column, up      high      clocks enter about 200 um east of the column; an      trial tree of CA1 and CB1,      pass
      to 2.6 mm from a clock pin against about 1.93 mm in             arrangement goes to routing only with a trial tree    clock check of L17 at three
      L9, where link skew is already 0.48 of 0.6 ns                   within 2.4 ns and 0.5 ns                              corners
C2    pix_rst_n and the ports of scan chains 5 and 6        medium    release 1.2's two west-edge groups are kept, at the   floorplan check (pin sides),    pass
      moved to the north-west, 1.8 mm from the pixel                  two ends of the column                                abstract check (pin order
      logic                                                                                                                 against release 1.2's)
C3    a derivative that changes outline, macros, clock      medium    the cause is sought on L9's own flow, one             G1 (runs/clock_growth.rst)      found in
      entry and placement at once cannot show what grew               difference at a time, in scratch builds                                               part
      release 1.2's clock trees
C4    cells of the west-edge pins, placed over the column   medium    the spare modules go in after detailed placement      spare check at four stages      pass
      and legalized up to 230 um away, leave registers
      far from the spares put down before
C5    the long write nets of the column take more of the    medium    0.1 ns more hold uncertainty at the SRAM clock pins   slack check of the              pass
      repair's hold margin into the SRAMs (0.033 ns at                for the repair alone                                  derivative's sign-off
      sign-off)
C6    overflow left by the repairs' incremental routing     medium    the overflow gate reads the warning too               CB1's global-route log          stops
      is only a warning, so routing starts on it                                                                                                            there
====  ====================================================  ========  ====================================================  ==============================  ===========

6 Cases of the single-port derivative
=====================================

The plan of the single-port derivative (block specification, section 15)
was read for cases that could fail before its RTL was written, which gave
S1 to S4. The derivative's first runs added P1 to P6. The table gives each
case, what covers it and its result on the RTL of sp/ (make sp-compare and
make sp-assert, tests/sp/README.rst and tests/sp/checker/README.rst), in the
testbench's runs on that RTL, and on layout L18 in SO22, the derivative's
whole sign-off run.

====  ====================================================  ========  ====================================================  ==============================  ===========
No.   Failing case                                          Severity  Fix or outcome                                        Covered by                      Result
====  ====================================================  ========  ====================================================  ==============================  ===========
S1    after a lock loss lines can start on an odd word;     high      every write to the kept row, whole or masked half,    odd_lines (38 odd lines);       pass
      with the reader under about 1.9 us behind the                   clears it                                             assertions served_kept and
      writer, a row read for its even word, then its odd                                                                    served_macro; planted fault 13
      half written with the mask, returns the old odd
      word from the kept row
S2    releasing only returned words never releases the      high      the released pointer walks toward the lower of the    lockloss_400 (fill 404 at the   pass
      words that the reader skips, so the writer sees the             read pointer and the oldest request in flight         loss, never full after);
      buffer full after 1,024 words at start-up, or 624                                                                     assertions release_read and
      after a lock loss at a fill of 400, and stalls                                                                        release_oldest
S3    a short link reset in mid-traffic empties the         high      the link reset reaches the pixel side at once,        short_reset_inflight (20 ns,    pass
      return FIFO's link side while words are in flight,              clears the issue pipeline's valid bits and resets     16 clocks of FILL_COLOR);
      and the fixed take then pops an empty FIFO                      the return FIFO's pixel side; every pop is gated on   link_reset (1 ns); assertions
                                                                      a non-empty FIFO; up to D + 3 words are lost          take_late, ret_pop_empty
S4    a read can wait for two writes (a lone even word's    low       D = 13; the worst round trip is counted in section    round_trip: worst 6 pixel       pass
      masked write, then its partner's), so a D of 10 to              15.2 of the block specification                       clocks of 11 allowed, 49
      12 can take a word before it returns                                                                                  reads behind masked writes
P1    requests wait behind every write, so the port serves  high      hits on the kept row and the holding register are     testbench runs workload,        pass
      0.5 requests per link clock where the reader needs              served beside a write; only a macro read waits        line_phase, worst_lag and
      0.62: words came late and shifted (four testbench                                                                     buffer on the RTL
      runs failed on the first RTL)
P2    a lone even word written after four link clocks       medium    the wait is 16 link clocks, longer than the shortest  checker run hold (24 hold       pass
      leaves the holding register before any request can              round trip of about eight                             hits); planted fault 15
      reach it, so the held-word path is never used
P3    while unlocked the read pointer runs past the         medium    a pending line marker bounds the released pointer     assertion release_oldest in     pass
      marker at which the next read starts, so the first              too                                                   odd_lines, hold and
      words of that line are released before they are                                                                       short_reset_inflight
      requested (as in release 1.3)
P4    a pixel reset clears the character delay, so the ten  low       stated (block specification, section 15.3;            pixel_reset (rule R3)           pass
      clocks of characters before it are not sent                     interface specification, section 7)
P5    the FIFOs' entries, read across the domains, were     medium    constraints/mhb_core_sp.sdc bounds them by the        synthesis S7; sign-off          pass
      timed as synchronous paths (2.45 ns missed in                   crossing bound                                        crossings and slack
      synthesis)
P6    one late word would shift every later word by one     low       stated; the round trip is 6 of 11 clocks              round_trip, planted fault       listed
      slot until the next reset                                                                                             fifo_slow_crossing
P7    the macros and FIFOs raise workload power to          high      the row write goes straight from the holding and      power check of SO22             pass
      31.754 mW on L13, over 31.7 mW                                  word registers, and the take's addresses stay in a    (31.28 mW on L18)
                                                                      ring
P8    the new RTL changes the mutant draw, and two          medium    listed in signoff/pending; the four-state             mutants check of SO22;          miss
      survivors that change no output in the testbench's              comparison bench catches survivor 15                  planted fault
      runs stay undecided (28 of 30 against 29)                                                                             ring_index_without_reset
====  ====================================================  ========  ====================================================  ==============================  ===========

The checker's write_outstanding assertion reads "no row is written while a
request for it is outstanding" word by word: a row write that completes the
pair of a requested even word from the holding register rewrites that word
with its own data, which the hold run shows 24 times, and no write changes a
requested word.

7 Cases of the release 1.7 change
=================================

The plan of release 1.7's change (block specification, section 7, and the
interface specification, sections 2.4, 4.1 and 5.3) was read for cases that
could fail before it was laid out: the staging FIFO kept and drained through
a stop, one acknowledged rebase of the packet buffer after a link or pixel
reset, and restart characters decoded from the applied timing. The read
found cases F5 and F6 in the plan as first written, and the RTL follows the
fixes given. Cases F1 to F4 arose from wording that the plan has since made
exact. Cases F7 and F8 lie outside the change and stay open. The table gives
each case, what covers it and its result in SO27, the whole sign-off run on
layout L19.

====  ====================================================  ========  ====================================================  ==============================  ===========
No.   Failing case                                          Severity  Fix or outcome                                        Covered by                      Result
====  ====================================================  ========  ====================================================  ==============================  ===========
F1    at 5.5 MHz the island builder takes a write pointer   high      the stored pointer holds from the rebase until the    test=islands, link resets at    pass
      past the rebase slot before the flush ends, and the             flush ends, and follows the write pointer only        74.25 and 25 MHz, islands on
      first packet after the relock is never sent                     after it                                              and off
F2    the clock that first sees the rebase flag still       high      the rebase handling takes precedence, and no          test=islands, test=pixel_reset  pass
      sees the link side running and takes an old write               separate pointer take is left after a pixel reset
      pointer
F3    a second link reset meets the first one's             high      the flush (at least 16 clocks) outlasts the           no run; derived in the block    not covered
      acknowledge, and a second rebase recomputes the                 acknowledge's round trip, and a rebase seen during    specification, section 7
      read pointer that the link side never takes                     a flush leaves the read pointer as it is
F4    the third packet of a counted island is exposed       medium    a fetch under way counts as an entry                  test=islands (an island of      pass
      while its entry is being refilled                                                                                     three at the reset)
F5    packets staged at a stop fill the staging FIFO        medium    the staging FIFO drains through a stop, one pointer   test=islands, 68 packets over   pass
      against a burst after the link side runs again                  step per packet                                       a stop; no burst right after
                                                                                                                            the stop is sent
F6    after a pixel reset the link side counts the buffer   medium    a pixel reset sets the rebase flag too, and the       test=pixel_reset; the count     pass
      as full against a read pointer of 0 until the                   buffer starts at the acknowledged read pointer        itself is not looked at
      island builder takes the write pointer
F7    a frame-end apply ends the old frame's last line      low       not changed: the guard band comes from the old        none                            open
      with a video preamble and guard band and no video               timing, whose next line would be active
      after them
F8    the register table allows lines shorter than 14       low       not changed: the video preamble and guard band must   none                            open
      characters and frames with no blanking line, which              lie in the back porch (section 5.1); no minimum is
      the restart clocks cannot carry                                 stated
====  ====================================================  ========  ====================================================  ==============================  ===========

8 Results in the sign-off runs
==============================

SO27 ran the whole sign-off on layout L19, release 1.2's level, and passed
all 31 checks. A bench run passed in SO27 when it passed on the RTL (the
sign-off bench check) and on both the synthesized and the routed netlist,
each from four start states (the gate-level check). The assertion in
mhb_link_rx, that at most four pixels complete in one link clock, is
evaluated in every bench run on the RTL, and a failing assertion stops the
run. The workload measured 1,000 line-buffer words in 1,000 link clocks
against the required 1,000.

The project's rule check on L19's routed DEF missed none of its four rules,
with all 764 Metal1 rails reaching TopMetal1 and all 1,332 reserved Metal5
tracks empty. SO27's grid check found every supply shape connected, and its
LVS found no open and no short.

R11 is covered by no check. The first synthesis record in runs/ gives the
recalibrated estimates and the planned size corrected to 29,000 logic cells,
and SO27 counted 29,406 logic cells.

SO24 on L20 and SO28 on L21 passed 30 checks each and missed the mutant bar
of release 1.3 with 28 of 30 (survivors 17 and 27, both equivalent). SO26 on
L22 passed 29, missed the power goal, and its mutants check stays open with
28 of 30 caught (case P8).
