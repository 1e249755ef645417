..
   ==========================================================================
   runs.rst : table of implementation runs
   ==========================================================================

==========
Run table
==========

Every run that decided something is listed below, with its record in this
folder. WNS and TNS are setup at SS in func, and hold is at FF. The flow's
own reports give these figures, so they are not sign-off figures, and all
rest on the typical-only SRAM views.

===  ==========  ==========================  =======  ===========  =========  ========  ========  =====  ============
Run  Level       Stage reached               Commit   WNS (ps)     TNS (ps)   Hold      Overflow  DRC    Cell area
                                                                              (ps)                        (um2)
===  ==========  ==========================  =======  ===========  =========  ========  ========  =====  ============
01   gpe_pipe    synthesis, S = 3, 4, 5      eebd636  n/a          n/a        n/a       n/a       n/a    1,134 at S=4
02   gpe_pipe    placement, S = 4            b48aa71  +33.2        0          n/a       n/a       n/a    1,753
02   gpe_pipe    clock tree, S = 4           b48aa71  -46.1        -3,476     -61       n/a       n/a    n/a
03   gpe_pipe    placement, S = 5            6c7078c  +36.2        0          n/a       0         n/a    1,972
04   gpe_pipe    global route, S = 5         6af776a  +0.3         0          +3.1      0         n/a    2,008
04   gpe_pipe    detailed route, S = 5       cf6956b  n/a          n/a        n/a       0         0      n/a
05   brivel_gpe  placement, S = 4 views      8832f9e  +3.4         0          n/a       n/a       n/a    n/a
05   brivel_gpe  placement, S = 5 views      8832f9e  -164.9       -366       n/a       n/a       n/a    n/a
06   gpe_pipe    clock tree, S = 5, chains   6995f57  -51.7        -51.7      -67.3     n/a       n/a    1,940
07   gpe_pipe    global route, chains        f2ee966  +1.4         0          +11.6     0         n/a    2,159
07   gpe_pipe    detailed route, chains      f2ee966  n/a          n/a        n/a       0         0      n/a
08   brivel_gpe  placement, GRT views        01b93a4  -41.9        -100       n/a       n/a       n/a    n/a
08   brivel_gpe  placement, final views      01b93a4  -75.3        -11,562    n/a       n/a       n/a    n/a
08   brivel_gpe  clock tree, stopped         01b93a4  n/a          n/a        n/a       n/a       n/a    n/a
09   gpe_pipe    sign-off, recorded          0b34f9d  +0.08 (SO)   0          -2.9 SO   0         0      2,165
10   gpe_pipe    sign-off, recorded          ab9e4c3  +13.4 (SO)   0          +0.3 SO   0         1      2,183
11   brivel_gpe  placement                   10ba66d  -55.5        -148       n/a       n/a       n/a    n/a
11   brivel_gpe  clock tree                  10ba66d  -162.3       -43,242    +14.7     n/a       n/a    2,961
11   brivel_gpe  global route, 3 rounds      2361b3e  -348.1       -192,141   +1.6      85,327    n/a    2,961
12   gpe_pipe    sign-off, equiv failed      ab9e4c3  n/a          n/a        n/a       0         0      n/a
13   gpe_pipe    sign-off, SIGNOFF PASS      742605e  +18.9 (SO)   0          +2.5 SO   0         0      2,173
14   brivel_gpe  placement, run 13 views     e467b9d  -28.1        -59        n/a       n/a       n/a    n/a
14   brivel_gpe  clock tree, run 13 views    e467b9d  -212.7       -21,104    +14.6     n/a       n/a    3,013
15   brivel_gpe  placement, turn buffers     abdec62  -36.1        -3,120     n/a       n/a       n/a    n/a
15   brivel_gpe  clock tree                  abdec62  -160.8       -36,027    +14.9     n/a       n/a    3,359
15   brivel_gpe  global route, repaired      3c9eb75  -267.8       -12,872    +14.9     0         n/a    3,453
16   brivel_gpe  placement, new views        f6874e0  -49.4        -6,115     n/a       n/a       n/a    n/a
16   brivel_gpe  clock tree, shift balance   f6874e0  -238.2       -62,746    +14.8     n/a       n/a    3,383
16   brivel_gpe  global route                f6874e0  -356.0       -55,662    +15.0     0         n/a    3,500
16   brivel_gpe  detailed route, final       f6874e0  n/a          n/a        n/a       0         0      3,500
17   gpe_pipe    sign-off, macros apart      c6c3c1a  -15.7 (SO)   -52.6      +0.56 SO  0         0      2,187
18   brivel_gpe  placement, shift tap        c471528  -73.1        -11,265    n/a       n/a       n/a    n/a
18   brivel_gpe  global route                c471528  -372.1       -96,394    +15.0     0         n/a    3,594
18   brivel_gpe  sign-off, whole run         c471528  -270.8 (SO)  n/a        -62.4 SO  0         274    3,594
19   brivel_gpe  placement, two-entry slice  e711f7d  -0.7         -0.7       n/a       n/a       n/a    n/a
19   brivel_gpe  global route, stopped       e711f7d  n/a          n/a        n/a       60        n/a    n/a
20   gpe_pipe    sign-off, BIST select       965efdb  +9.4 (SO)    0          -2.2 SO   0         5      2,129
21   brivel_gpe  placement, scan enable      a0f7ad0  -18.7        -27.1      n/a       n/a       n/a    n/a
21   brivel_gpe  global route                a0f7ad0  -378.5       -14,278    +10.0     0         n/a    3,774
21   brivel_gpe  detailed route, final       a0f7ad0  n/a          n/a        n/a       0         0      3,774
21   brivel_gpe  sign-off, ended early       e87253b  -212.1 (SO)  n/a        -56.4 SO  0         0      3,774
22   gpe_pipe    route ECO, sign-off         a5fed92  +9.4 (SO)    0          +1.3 SO   0         3 SO   2,129
23   gpe_pipe    route blockage, PASS        3750a46  +9.4 (SO)    0          +1.6 SO   0         0 SO   2,129
24   brivel_gpe  placement, slices in reach  9c65b64  +0.3         0          n/a       n/a       n/a    n/a
24   brivel_gpe  clock tree                  9c65b64  -83.0        -596       n/a       n/a       n/a    n/a
24   brivel_gpe  global route                9c65b64  -203.4       -8,392     +5.0      0         n/a    3,548
24   brivel_gpe  detailed route, final       9c65b64  n/a          n/a        n/a       0         0      3,548
24   brivel_gpe  sign-off, whole run         9c65b64  -227.8 (SO)  n/a        -21.4 SO  0         0      3,548
25   brivel_gpe  timing ECO, Vt swaps        0e35b41  -31.1        -98        n/a       n/a       0      3,548
25   brivel_gpe  sign-off, whole run         0e35b41  -38.5 (SO)   -250 (SO)  -7.8 SO   n/a       0      3,548
26   brivel_gpe  clock tree, reset SDC       86a190a  -69.9        -234       n/a       n/a       n/a    3,366
26   brivel_gpe  global route                86a190a  -395.2       -30,245    -70.3     0         n/a    3,605
26   brivel_gpe  detailed route              86a190a  n/a          n/a        n/a       0         0      3,605
26   brivel_gpe  timing ECO, floors          6955913  -194.7       -1,962     n/a       n/a       0      3,605
26   brivel_gpe  cell ECO, routed            ebd9dad  n/a          n/a        n/a       n/a       0      3,640
26   brivel_gpe  sign-off, whole run         ebd9dad  -46.7 (SO)   -206 (SO)  -3.7 SO   n/a       0      3,640
27   brivel_gpe  cell ECO rules, routed      81068e4  n/a          n/a        n/a       n/a       0      3,731
27   brivel_gpe  sign-off, whole run         81068e4  -28.3 (SO)   -158 (SO)  -3.3 SO   n/a       0      3,731
28   brivel_gpe  placement, repaired RTL     613cc3c  +0.3         0          n/a       n/a       n/a    n/a
28   brivel_gpe  clock tree                  2c27b3e  -44.5        -301       n/a       n/a       n/a    n/a
28   brivel_gpe  global route, M2 at 0.5     2c27b3e  -317.1       -14,350    n/a       0         n/a    n/a
28   brivel_gpe  detailed route              2c27b3e  n/a          n/a        n/a       0         0      n/a
28   brivel_gpe  timing ECO, targets in ps   2c27b3e  -141.8       -479       +1.2      n/a       0      n/a
28   gpe_pipe    sign-off, rebuilt, PASS     3e1fc63  +9.4 (SO)    0          +1.6 SO   0         0 SO   2,129
28   brivel_gpe  cell ECO, routed            720f30d  n/a          n/a        n/a       n/a       201    n/a
28   brivel_gpe  route repair                3e1fc63  n/a          n/a        n/a       0         0      3,790
28   brivel_gpe  sign-off, whole run         3e1fc63  -22.6 (SO)   -54 (SO)   +4.1 SO   n/a       0      3,790
29   brivel_gpe  final ECO, routed           6115fec  -29.5        -159       +2.2      0         0      n/a
29   brivel_gpe  final ECO, swaps, check     6115fec  -11.8        -22        +2.2      n/a       0      3,747
29   brivel_gpe  sign-off, whole run         6115fec  -9.1 (SO)    -16 (SO)   +3.3 SO   n/a       0      3,747
30   brivel_gpe  flat ECO, Vt swaps          5f14898  -11.8        -22        +3.4      n/a       n/a    3,747
30   brivel_gpe  sign-off, whole run         5f14898  -9.1 (SO)    -16 (SO)   +6.3 SO   n/a       0      3,747
===  ==========  ==========================  =======  ===========  =========  ========  ========  =====  ============

Rows 09, 10, 13, 17, 20, 22, 23, the partition's and the last of 28 and the
last of 18, 21, 24, 25, 26, 27, 29 and 30 give sign-off's own figures (SO), with hold in capture mode in run 09. The
final ECO rows of run 29 and the flat ECO row of run 30 give those
stages' own extraction, with their hold at FF under the partitions'
early derate of 0.73, and their cell area is ``check_final.tcl``'s. The
first row of run 25 and the timing ECO rows of runs 26 and 28 give the
timing ECO stage's own figures, the worst of SS, FF and TT; their hold
there is -13.4 ps, -7.1 ps and +1.2 ps. Run 26's clock tree and global route rows give the
tree stage's and the global route stage's reports; its cell area after
the cell ECO is ``check_final.tcl``'s, as are run 27's and run 28's. Run 10's flow
differs from ``ab9e4c3`` in the chain-end choice and the SRAM clock
buffers' place, which came after it. The other DRC figures are the
router's own violation counts. Run 10's one marker is sign-off's routing
check, run 18's 274 are sign-off's DRC markers, and run 20's five, run
22's three, run 23's none and the partition's none in run 28 are
sign-off's routing check. The top's cell
area counts the top's own cells only.
