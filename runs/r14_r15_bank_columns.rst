r14 to r16: bank columns
========================

Global routing of run r12 did not converge (run r13), so the floorplan was rebuilt around the
data flow. The RTL now groups the data macros by word bank (``vdc_data_bank``, one set address,
one write bus and a pre-selected read bus per bank), and the floorplan puts each bank in a
column of face-to-face pairs with the tag tier standing on the south row. Runs r14 and r15
were made in the working tree before landing, with 6 to 8 threads, and r16 is the landing check
from a clean clone.

Crossing table of the first floorplan
-------------------------------------

``scripts/crossing_table.tcl`` was run on run r10's placed database, on which r12 built its tree.
It confirms the channel figures of the first floorplan and corrects the middle: 5,395 nets cross
the middle cut, not about 2,500, and 2,277 of them in the two spine bands that the tag tier
leaves.

.. code-block:: text

   cut           x_um  band               signals      M2      M4      M6  supply    use
   channel 2     96.4  south row              983       0       0     852     852 115.4%
   channel 2     96.4  spine, below tier     1193     459     430     282    1171 101.9%
   channel 2     96.4  tag tier               688       0       0     426     426 161.5%
   channel 2     96.4  spine, above tier     1084     459     430     280    1169  92.7%
   channel 2     96.4  north row             1447       0       0     858     858 168.6%

   row        channel        width_um signals      M3      M5      M7  supply
   south      channel 2          8.6     649     179     123      93     395 164.3%
   north      channel 1          8.6     712     179     125      85     389 183.0%

The largest groups at the middle were the data macros' words to the miss unit (1,152), the
store data of both ports to every data macro (741 and 585) and the fill line to every macro
(676).

r14: first bank-column placement
--------------------------------

The first placement with the new RTL (synthesis: 56,907 cells, against 77,614 for the way
quadrants) and the new floorplan (strips of 12.5 and 14.8 um, channels of 7.0 um) reached
-343.9 ps before repair and -158.9 ps after it (TNS -54.4 ns). The worst paths ran from a tag
macro through the compare, the hit's fan-out to the column multiplexers, the column bus and the
port's forwarding into ``s3_data``:

.. code-block:: text

   g_tag_port[1].g_tag_way[3]...u_macro/rd_out[10]            239.80
   _59824_/Y (AND4x1, last level of the compare)              411.44
   _60821_/Y (AO22x2, pair multiplexer, bank_rdata[0])        916.24
   u_port0.s3_data[0]/D                                      1213.47

The port applied its forwarded word with a priority chain in which the macros' word came
last, six gates deep. The forwarded word is now chosen from registers alone and the macros'
word meets one multiplexer (``vdc_port``, forwarding).

r15: placement with the forwarding change
-----------------------------------------

Setup was -435.5 ps before repair and -176.2 ps after it, with 1,303 endpoints failing. The
worst groups of endpoints, with placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack
     - Start of the worst path
   * - data macro ``addr_in``
     - 128
     - -180.0 ps
     - ``u_miss.g_slot[0].g_beat[1].error``
   * - data macro ``ce_in``, ``we_in``
     - 23
     - -135.1 ps
     - the same flop
   * - ``u_port0.s3_data``, ``u_port1.s3_data``
     - 256
     - -126.1 ps
     - a tag macro of the other port
   * - ``u_miss.g_wb[*].data``
     - 556
     - -111.7 ps
     - a tag macro, through the column select
   * - tag macro ``addr_in``
     - 64
     - -91.0 ps
     - ``u_miss.g_slot[0].g_beat[1].error``
   * - data macro ``wd_in``
     - 171
     - -79.2 ps
     - ``u_miss.op_slot``

Two causes remain, both in the RTL. The miss unit's command (owner, set, enables) is a deep
function of the fill buffer's per-beat flags: 850 ps pass before the column's set address is
chosen, against the 165 ps that the plan gives S1 up to the address multiplexer. And each
port's hit reaches the pair multiplexers of all four columns through about 380 ps of fan-out,
against 90 ps in the plan, since each column's select combines both ports' hits, which come from
opposite ends of the tier. The victim line is captured from the same column buses, so the
write-back entries inherit that path.

The floorplan check on r15's placement passes every row: utilisation 44.1% (9,727 um2), west
strip 51.2 to 57.4%, east strip 42.8 to 52.5%, data channels 20.8 to 24.2% (39.5 to 42.7% with
the 256 fallback flops), tier channels 39.4 to 53.3%, spine 58.3% (64.6% with the range
entries).

.. code-block:: text

   cut           x_um  band               signals      M2      M4      M6  supply    use
   middle        94.5  south row               60       0       0     936     936   6.4%
   middle        94.5  gap below tier           6      42      33      25     100   6.0%
   middle        94.5  tag tier               436       0       0     474     474  92.0%
   middle        94.5  spine                 2027     888     827     537    2252  90.0%
   middle        94.5  north row              320       0       0     936     936  34.2%

   row        channel        width_um signals      M3      M5      M7  supply    use
   south      channel 4          7.0     399     145      99      68     312 127.9%
   north      channel 2          7.0     359     146      99      81     326 110.1%

   column      row_ch tier_ch      M3      M5      M7  supply    use
   column 4       285     315     142     589     430    1161  51.7%

The middle cut now carries 2,849 nets in all bands, about half of r10's. The channels' own
tracks are nearly all taken (309 to 399 nets against 312 to 326 tracks), and the tier crossing
uses about half of its supply.

Global route of r15 before the tree
-----------------------------------

``flow/scripts/place_route_probe.tcl`` (global route of the placed database with the platform's
reserve of 0.25 on every layer, ten extra iterations, 3 threads, 15 minutes) left, after five
extra iterations, 1,327 of overflow on 1,027 tiles, against 84,958 for the first floorplan's placement at the same reserve (run
r13). Nearly all of it is horizontal (1,322) and in the spine (1,065) and over the tier (217),
where the crossing table shows the spine's middle at 90% and the tier band near its M6 supply.

After ten it was 399 on 365 tiles, and the router's final report reads:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              572889        262422           45.81%             2 /  0 / 101
   M3              781112        537794           68.85%             0 /  0 /  0
   M4              602571        254848           42.29%             4 /  0 / 163
   M5              880638        448338           50.91%             0 /  1 /  1
   M6              887322        338933           38.20%             2 /  0 / 48
   M7              834047        223813           26.83%             0 /  0 /  0
   Total          4558579       2066148           45.32%             8 /  1 / 313

Of the 313, 282 lie in the spine, 28 over the tier and 3 over the north row. The overflow was
still falling when the iterations ran out. The probe's picture step failed on a display control
that does not exist, so the probe was mended and run again with up to 30 extra iterations (4
threads, 51 minutes). Its reports after 10, 20 and 30 iterations read 399, 19 and 1 of
overflow, and the final report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              572889        265303           46.31%             0 /  0 /  0
   M3              781112        557745           71.40%             0 /  0 /  0
   M4              602571        261622           43.42%             0 /  0 /  0
   M5              880638        499767           56.75%             0 /  0 /  0
   M6              887322        356525           40.18%             1 /  0 /  1
   M7              834047        258252           30.96%             0 /  0 /  0
   Total          4558579       2199214           48.24%             1 /  0 /  1
   [INFO GRT-0018] Total wirelength: 1449168 um

One tile of M6 in the spine stays over by one track, at the cost of 7% more wire than after ten
iterations (1,449,168 against 1,353,698 um). The congestion map is ``r15_congestion.png``. At the
platform's reserve of 0.25 on every layer the bank-column floorplan therefore routes globally
almost clean before the tree; the tree, its hold buffers and the RTL changes for timing will
move this, and detailed routing still waits for a global route with none.

Clock tree of r15
-----------------

The clock tree stage of the flow ran on r15 (8 threads, 9 minutes): 66 clock gates split into
851 copies, 586 free-running flops behind 79 group buffers, the 24 SRAM clock pins on their own
buffers, and 4,198 hold buffers. Setup after the tree and its repairs is -226.5 ps (TNS
-158.3 ns), hold +1.4 ps, with placement parasitics. The cells take 11,337 um2 (51.4%), and
the west strip (67.3% and 69.8%), the east strip beside the north row (65.8%) and the spine
(66.4%) go over 65%, mostly with hold buffers next to the port registers. ``make
clock-report`` on that database:

.. code-block:: text

   Corner Clock     Sinks    Min ps   Mean ps    Max ps   Skew ps    Slew ps    Port regs Port off ps
   slow   clk       10369     414.8     462.0     507.2      92.4       25.4         3821        47.2
   typical clk       10369     313.8     344.0     377.4      63.6       19.7         3821        33.1
   fast   clk       10369     252.7     277.3     303.8      51.1       17.8         3821        26.3

The floorplan check counts the scan flops' enables on the ``scan_en`` net itself, so on a
database whose ``scan_en`` has been buffered it reports every flop as off ``scan_en``. It runs
in CI on the placed database, before that buffering, so this is a limit of the check on later
databases and is listed.

Final revision, placed with its tree
------------------------------------

``make final-cts`` (the final drop applied to a copy of this RTL, 4 threads, 42 minutes):
60,234 cells after synthesis, 10,250 um2 placed, and 11,955 um2 after the tree (54.2%), with
4,710 hold buffers and setup at -163.9 ps. Its spine reaches 68.0%, and 74.6% with the reserve
that the check adds for the range entries on top of the ones now placed, which counts them
twice on this revision. The final revision's bench (``signoff run signoff/hemipode_vdc_final.toml
--only design,bench``, the patched bench on the patched RTL) passes its twelve runs, with
accesses per cycle 2.000, fills per cycle 0.500, hit latency 4 and the store stream at 1.028
and 2.000.

r16: landing check
------------------

Two landing checks before it failed early and decided a fix each. On commit aac2c7e the
four-state check stopped at once, because Icarus refused the miss unit's new choice function
(``A hierarchical reference (`result.slot') is not allowed in a constant expression``); the
function was rewritten with plain locals (52b4e70). On 52b4e70 the post-placement repair started
before detailed placement had written its database (``3_5_place_dp.odb does not exist``),
because make ci's two jobs reached the flow's own make; the flow's steps now run with -j 1
(b282bf2).

``.ci/run`` from a clean clone of commit b282bf2 (the miss unit's command from registered
per-slot flags, 8 threads for the flow, the bench beside it with 6) took 29 minutes up to the
floorplan check. Synthesis gave 55,999 cells. Setup was -428.1 ps before repair and -165.4 ps
after it (TNS -43.2 ns). The worst path still starts in the miss unit, now at one of its new
registered flags, and runs through the command and the arbiter to a column's set address:

.. code-block:: text

   Startpoint: u_miss.slot_ready[0]$_DFF_P_
   Endpoint: g_data_bank[0].u_data_bank.g_way[0].u_sram.u_macro
                                  -165.43   slack (VIOLATED)

The registered flags took about 11 ps off the worst slack of r15, so the depth lies further on,
in the command's owner decode and the arbiter's grants. The floorplan check passed every row
but one:

.. code-block:: text

   utilisation                        43.8% (9646 of 22036 um2)            at most 54%   pass
   density spine                      60.4% (4968 of 8225 um2)             at most 65%   pass
   density spine with range entries   66.8% (4968+527 of 8225 um2)         at most 65%   MISS

The miss is listed in ``signoff/pending`` until the outline is derived, and CI was run again on
that commit (97f1010) with the placed build kept.

The bench took about 7 minutes to build in each of the bench, coverage and mutant checks, where
it took about half a minute before the DR-14 and coverage cases were added. The runs themselves
take 11 seconds.

What follows
------------

.. list-table::
   :header-rows: 1

   * - Item
     - r10 / r12 (way quadrants)
     - r15 (bank columns)
   * - Cells after synthesis
     - 77,614
     - 56,907 (r15), 55,999 (r16)
   * - Placed setup, SS, after repair
     - -6.0 ps
     - -176.2 ps (r15), -165.4 ps (r16)
   * - Nets across the middle cut
     - 5,395
     - 2,849
   * - Global route overflow, placed database, reserve 0.25
     - 84,958
     - 313 after ten extra iterations, 1 after thirty
   * - Utilisation placed, after the tree
     - 51.6%, 56.1%
     - 44.1%, 51.4%

The outline is not derived yet: with setup 160 to 230 ps short, the repairs still to come
will move the area. The next changes are in the RTL (a registered miss-unit command, and a
shorter path from each port's hit to the column multiplexers, or the S2 fallback of the plan),
then the spine's horizontal congestion at global route.
