.. ---------------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ---------------------------------------------------------------------

====
Runs
====

Every run that decided something is listed below, with its record.
Timing is at SS with 5% OCV (10% on the memories) and 25 ps of setup
uncertainty. Up to placement it is on placement parasitics with ideal
clocks, so hold is not judged there. From the clock tree on, clocks are
propagated and hold is at FF, and a routed run's figures are on extracted
parasitics. Overflow is that of a trial global route of the placed
database (``make congestion-LEVEL``) or of the run's own global route, and
DRC is the detailed router's count at its last round. A sign-off row gives
``signoff run``'s own figures: setup and its total at SS, and the worst
hold over its corners. Top figures rest on
placement-stage or clock-tree-stage partition models and are estimates.
Where a global route ends with overflow its stage reports fall back to
placement parasitics, and the table then gives the repair's last figure
on global-route parasitics where the stage printed one (top run 11,
ingress run 15). A detailed route still running when its record was
written gives its last round's count, and so do a route stopped for not
converging (ingress 21) and a run that a machine stop cut off (bank 14,
top 12b, ingress 20 and 22 and top 13, whose databases were lost). The ingress's runs 4
to 7 and the bank's runs 2 to 6 follow the RTL revisions and outlines
that landed during the work, as their records say. The bank's CI runs
use the short placement of CI (``make ci-place-bank``) and are judged
only by their reports.

Bank runs 23 and 24, ingress run 34 and top run 20 ran on a new machine
while scripts were being edited with options that these levels did not
set (commits dd7dbd6, a4c07ed and 6883acf). The edits made the stage
keys of the finished stages stale. Instead of rebuilding, the keys of
the ingress in the default build folder, and those of the trial folders
of bank run 24 and top run 20, were written again by running the stages
with a tool that does nothing (``OPENROAD=true``), and the GDS of the
ingress and the bank were streamed by hand with the flow's own
commands. One unintended rerun of the ingress's global route (2 threads)
replaced its 8_global_route.odb before it was stopped; its routed,
final and hand-off files are run 34's.

============ ===== ================ ========== ========== ====== ========= ====== ======== =========================
Level        Run   Stage reached    WNS ps     TNS ps     Hold   Overflow  DRC    Util     Record
============ ===== ================ ========== ========== ====== ========= ====== ======== =========================
all          1     synthesis        n/a        n/a        n/a    n/a       n/a    n/a      synthesis_first.rst
rxcm_ingress 1     detailed place   -52.7      -210.9     n/a    n/a       n/a    49.9%    ingress_place.rst
rxcm_ingress 2     detailed place   0 (+49.7)  0          n/a    n/a       n/a    50.6%    ingress_place.rst
rxcm_bank    1     global place     -736.6     -1,900,888 n/a    n/a       n/a    49.1%    bank_place.rst
rxcm_ingress 3     detailed place   0 (+26.0)  0          n/a    n/a       n/a    49.9%    ingress_place.rst
rxcm_bank    2     global place     n/a        n/a        n/a    n/a       n/a    52.8%    bank_place.rst
rxcm_ingress 4     detailed place   0 (+3.7)   0          n/a    0         n/a    49.9%    ingress_place.rst
rxcm_bank    3     global place     -493.3     -1,169,433 n/a    n/a       n/a    51.8%    bank_place.rst
rxcm_ingress 5     detailed place   0 (+15.1)  0          n/a    0         n/a    49.6%    ingress_place.rst
rxcm_bank    4     detailed place   -456.8     -1,299,585 n/a    4,889     n/a    49.2%    bank_place.rst
rxcm_top     1     global place     n/a        n/a        n/a    n/a       n/a    n/a      top_place.rst
rxcm_top     2     detailed place   -390.6     -2,229.8   n/a    85,178    n/a    18.0%    top_place.rst
rxcm_ingress 6     detailed place   0 (+87.3)  0          n/a    0         n/a    49.6%    ingress_place.rst
rxcm_bank    5     global place     -120.6     -120,787   n/a    n/a       n/a    47.5%    bank_place.rst
rxcm_ingress 7     detailed place   0 (+88.5)  0          n/a    0         n/a    50.4%    ingress_place.rst
rxcm_bank    6     detailed place   -27.0      -1,824.5   n/a    1,307     n/a    50.0%    bank_place.rst
rxcm_bank    CI 1  global place     n/a        n/a        n/a    n/a       n/a    48.0%    ci_place.rst
rxcm_bank    CI 2  global place     n/a        n/a        n/a    n/a       n/a    50.2%    ci_place.rst
rxcm_top     3     detailed place   0 (+83.5)  0          n/a    225,773   n/a    26.9%    top_place.rst
rxcm_top     4     detailed place   n/a        n/a        n/a    195,731   n/a    n/a      top_route.rst
rxcm_ingress 8     GDS              0 (+65.8)  0          +5.3   0         0      50.5%    ingress_route.rst
rxcm_bank    7     clock tree       -110.2     -98,005    -53.7  n/a       n/a    50.0%    bank_route.rst
rxcm_top     5     clock tree       -610.3     -390,592   -511.3 n/a       n/a    19.5%    top_route.rst
rxcm_ingress 9     GDS              0 (+101.7) 0          -0.7   0         0      n/a      ingress_route.rst
rxcm_bank    8     clock tree       -102.9     -109,232   n/a    n/a       n/a    50.5%    bank_route.rst
rxcm_top     6     detailed place   n/a        n/a        n/a    166,575   n/a    n/a      top_pins.rst
rxcm_top     7     detailed place   n/a        n/a        n/a    105,850   n/a    n/a      top_pins.rst
rxcm_top     8     detailed place   n/a        n/a        n/a    171,137   n/a    n/a      top_pins.rst
rxcm_bank    9     global route     -71.8      -80,964    +9.5   n/a       n/a    50.5%    bank_route.rst
rxcm_top     9     clock tree       -262.5     n/a        met    n/a       n/a    n/a      top_route.rst
rxcm_ingress 10    ECO              n/a        n/a        n/a    0         n/a    n/a      ingress_route.rst
rxcm_ingress 11    GDS              0 (+103.3) 0          +6.1   0         0      50.3%    ingress_route.rst
rxcm_bank    10    global route     -129.1     -109,694   +5.7   15,927    n/a    50.0%    bank_route.rst
rxcm_ingress 12    sign-off PASS    0 (+102.6) 0          +9.8   0         0      50.3%    ingress_route.rst
rxcm_bank    11    clock tree       -161.2     -229,890   +6.1   n/a       n/a    n/a      bank_route.rst
rxcm_ingress 13    clock tree       0          0          +9.3   n/a       n/a    53.7%    stream_copies.rst
rxcm_ingress 14    global route     +4.4       0          +9.6   5,292     n/a    49.4%    stream_copies.rst
rxcm_top     10    detailed place   0 (+42.1)  0          n/a    45        n/a    21.1%    stream_copies.rst
rxcm_top     11    detailed route   -207.2     n/a        +9.8   49        953    n/a      stream_copies.rst
rxcm_bank    12    detailed route   -56.7      -22,044    +9.9   12,407    98,247 50.3%    stream_copies.rst
rxcm_ingress 15    detailed route   -121.1     -1,023     -19.8  5,299     4      49.4%    stream_copies.rst
rxcm_bank    13    clock tree       -155.4     -229,352   +6.7   5,685     n/a    50.1%    bank_floorplan.rst
rxcm_ingress 16    ECO              -25.6      -90.6      +9.6   5,863     0      49.2%    ingress_signoff.rst
rxcm_ingress 17    ECO              +0.2       0          +9.6   5,863     1,558  49.2%    ingress_signoff.rst
rxcm_bank    14    detailed place   -30.6      -14,472    n/a    882       n/a    49.5%    bank_floorplan.rst
rxcm_bank    14    detailed route   -159.3     -138,540   +6.2   1,690     0      49.5%    bank_floorplan.rst
rxcm_top     12a   detailed route   n/a        n/a        n/a    15,170    n/a    n/a      top_signoff.rst
rxcm_ingress 18    ECO              n/a        n/a        n/a    5,863     1,602  49.2%    ingress_signoff.rst
rxcm_ingress 19    sign-off FAIL    -26.3      n/a        +4.5   5,863     0      49.2%    ingress_signoff.rst
rxcm_top     12b   ECO              -34.0      -267       -2.9   45        10     n/a      top_signoff.rst
rxcm_ingress 20    ECO              +2.4       n/a        n/a    5,863     12,380 49.2%    ingress_signoff.rst
rxcm_bank    15    sign-off FAIL    -500.2     -827,749   -111.2 1,690     0      49.5%    bank_signoff.rst
rxcm_ingress 21    detailed route   -21.6      n/a        +7.9   6,123     2,064  49.3%    ingress_signoff.rst
rxcm_ingress 22    detailed route   n/a        n/a        n/a    6,123     3,920  49.3%    ingress_signoff.rst
rxcm_top     13    ECO              -31.6      n/a        +0.2   0         0      n/a      top_signoff.rst
rxcm_bank    16    sign-off FAIL    -646.3     -883,100   -114.4 319       0      49.7%    bank_signoff.rst
rxcm_bank    17    detailed place   -64.5      -45,946    n/a    n/a       n/a    51.3%    bank_place.rst
rxcm_bank    17    clock tree       -100.4     -193,167   +9.3   n/a       n/a    51.3%    bank_place.rst
rxcm_ingress 23    sign-off FAIL    -51.4      -118       +8.8   6,123     2,203  49.3%    ingress_signoff.rst
rxcm_top     14    sign-off FAIL    -398.2     -2,241     -43.3  0         0      n/a      top_signoff.rst
rxcm_bank    16c   global route     -214.4     -376,501   +8.8   292       n/a    49.7%    bank_signoff.rst
rxcm_ingress 24    sign-off FAIL    -18.1      -85        +4.7   65        0      49.7%    ingress_congestion.rst
rxcm_ingress 24    sign-off FAIL    +1.5       0          +6.1   65        0      49.7%    ingress_congestion.rst
rxcm_top     15    detailed route   -371.0     -1,534     -9.6   0         0      21.7%    top_signoff.rst
rxcm_top     15    sign-off FAIL    -371.0     -1,559     -4.7   0         0      21.7%    top_signoff.rst
rxcm_bank    18    detailed route   -326.0     -753,266   -42.2  1,049     0      51.2%    bank_signoff.rst
rxcm_ingress 25    sign-off FAIL    -3.6       -7         +5.2   52        0      49.8%    ingress_eco.rst
rxcm_ingress 26    sign-off FAIL    -5.6       -10        +5.3   52        0      49.8%    ingress_eco.rst
rxcm_ingress 27    sign-off FAIL    met        0          met    52        0      49.8%    ingress_eco.rst
rxcm_ingress 28    sign-off stop    met        0          met    52        0      49.8%    ingress_eco.rst
rxcm_ingress 29    sign-off stop    met        0          met    52        0      49.8%    ingress_eco.rst
rxcm_ingress 30    sign-off PASS    +13.9      0          +5.0   52        0      49.8%    ingress_eco.rst
rxcm_bank    19    sign-off FAIL    -480.1     -722,600   -68.0  1,725     0      53.0%    bank_signoff.rst
rxcm_bank    20    global route     -247.7     -312,355   +5.4   37        n/a    52.0%    bank_signoff.rst
rxcm_bank    20    sign-off FAIL    -434.3     -639,300   -37.9  37        0      51.9%    bank_signoff.rst
rxcm_bank    20e   ECO stop         n/a        n/a        n/a    37        9,567  51.9%    bank_signoff.rst
rxcm_ingress 31    sign-off PASS    +13.9      0          +5.0   52        0      49.7%    ingress_eco.rst
rxcm_top     17    sign-off FAIL    -29.4      -64        -0.5   0         0      n/a      top_signoff.rst
rxcm_ingress 32    sign-off PASS    +17.6      0          +0.8   52        0      49.8%    ingress_eco.rst
rxcm_ingress 33    sign-off FAIL    +15.1      0          +3.6   52        0      49.8%    ingress_eco.rst
rxcm_top     18    sign-off stop    -5.2       -15        -2.5   0         138    n/a      top_signoff.rst
rxcm_top     19    finish           0.0        0          +0.1   0         138    n/a      top_signoff.rst
rxcm_bank    21    global route     -324.5     -593,021   n/a    3,600     n/a    51.8%    bank_signoff.rst
rxcm_bank    22    placement        -63.0      -50,638    n/a    n/a       n/a    52.0%    bank_signoff.rst
rxcm_bank    23    global route     -267.7     -279,136   n/a    202       n/a    52.0%    bank_signoff.rst
rxcm_bank    23    sign-off FAIL    -296.4     -408,380   -43.4  202       0      52.0%    bank_signoff.rst
rxcm_bank    24    hold stage stop  -96.2      -193,949   n/a    n/a       n/a    n/a      bank_signoff.rst
rxcm_ingress 34    sign-off PASS    +17.6      0          +0.8   54        0      49.8%    ingress_eco.rst
rxcm_top     20    detailed route   n/a        n/a        n/a    0         0      n/a      top_signoff.rst
rxcm_bank    23e   ECO stop         n/a        n/a        n/a    202       43,354 52.0%    bank_signoff.rst
rxcm_bank    25    placement        -35.9      -4,848     n/a    n/a       n/a    52.4%    bank_signoff.rst
rxcm_bank    25    global route     -236.9     -215,052   n/a    1,991     n/a    52.4%    bank_signoff.rst
rxcm_top     20    sign-off FAIL    -16.7      -17        -22.5  0         0      n/a      top_signoff.rst
rxcm_ingress 35    sign-off PASS    +10.0      0          +7.5   0         0      51.3%    rtl_repair.rst
rxcm_bank    26    placement        -49.2      -35,068    n/a    1,273     n/a    51.7%    rtl_repair.rst
rxcm_bank    26    hold stage       -206.1     -99,271    +8.5   n/a       n/a    51.7%    rtl_repair.rst
rxcm_bank    26    global route     -186.1     -126,676   n/a    196       n/a    51.7%    rtl_repair.rst
rxcm_bank    26    extraction       -316.1     -469,551   -49.9  n/a       0      51.7%    rtl_repair.rst
rxcm_bank    27    placement        -35.5      -13,870    n/a    n/a       n/a    50.5%    rtl_repair.rst
rxcm_bank    27    hold stage       -112.4     -71,494    +9.6   n/a       n/a    50.5%    rtl_repair.rst
rxcm_bank    27    global route     -170.0     -87,284    n/a    41        n/a    50.5%    rtl_repair.rst
rxcm_bank    27    extraction       -344.5     -203,181   -38.2  n/a       0      50.5%    rtl_repair.rst
rxcm_bank    27    sign-off FAIL    -344.5     -202,700   -38.2  n/a       0      50.5%    rtl_repair.rst
rxcm_bank    28    placement        -8.8       -134       n/a    n/a       n/a    50.7%    rtl_repair.rst
rxcm_bank    28    hold stage       -82.6      -47,228    +7.1   n/a       n/a    50.7%    rtl_repair.rst
rxcm_bank    29    placement        -157.8     -162,791   n/a    n/a       n/a    54.7%    pick_spent.rst
rxcm_bank    29    tree stage stop  -689.0     n/a        n/a    n/a       n/a    54.7%    pick_spent.rst
rxcm_bank    30    placement        -109.8     -186,041   n/a    n/a       n/a    53.2%    pick_spent.rst
rxcm_bank    30    hold stage stop  -186.2     -230,742   +10.0  n/a       n/a    53.2%    pick_spent.rst
rxcm_bank    31    placement        -58.3      -11,584    n/a    n/a       n/a    49.3%    outline_redraw.rst
rxcm_bank    31    hold stage       -113.7     -127,820   +9.7   n/a       n/a    49.3%    outline_redraw.rst
rxcm_bank    31    global route     -262.5     -346,863   n/a    83        n/a    49.3%    outline_redraw.rst
rxcm_bank    31    extraction       -386.0     -399,437   -40.5  n/a       0      49.3%    outline_redraw.rst
rxcm_bank    31    sign-off FAIL    -386.0     -399,400   -40.5  n/a       0      49.3%    outline_redraw.rst
rxcm_ingress 36    placement        0 (+7.7)   0          n/a    n/a       n/a    49.6%    outline_redraw.rst
rxcm_ingress 36    sign-off FAIL    -33.4      -42.0      +8.5   6         0      49.6%    outline_redraw.rst
rxcm_ingress 36b   sign-off FAIL    +22.4      0          +0.5   6         2      49.6%    outline_redraw.rst
rxcm_ingress 36c   sign-off PASS    +21.7      0          +8.5   6         0      49.6%    outline_redraw.rst
rxcm_top     21    placement        0          0          n/a    n/a       n/a    n/a      outline_redraw.rst
rxcm_top     21    hold stage       -51.6      -73.9      -4.3   n/a       n/a    n/a      outline_redraw.rst
rxcm_top     21    global route     0 (+3.8)   0          n/a    3         n/a    n/a      outline_redraw.rst
rxcm_top     21    detailed route   n/a        n/a        n/a    n/a       0      n/a      outline_redraw.rst
rxcm_bank    32    global place     -627.6     -252,066   n/a    n/a       n/a    54.9%    pick_flags.rst
rxcm_ingress 36    sign-off PASS    +21.7      0          +8.5   6         0      49.6%    pick_flags.rst
rxcm_bank    33    placement        -127.7     -107,035   n/a    n/a       n/a    51.8%    pick_flags.rst
rxcm_bank    33    hold stage       -226.6     -153,341   +9.6   n/a       n/a    51.8%    pick_flags.rst
rxcm_ingress 37    sign-off PASS    +19.8      0          +8.5   6         0      49.6%    spent_clears.rst
rxcm_bank    34    placement        -243.8     -239,823   n/a    n/a       n/a    51.0%    spent_clears.rst
rxcm_bank    34    hold stage       -275.5     -292,229   +9.5   n/a       n/a    51.0%    spent_clears.rst
rxcm_bank    34    global route     -422.1     -314,234   n/a    157       n/a    51.0%    spent_clears.rst
rxcm_bank    34    detailed route   -336.9     -374,083   n/a    157       0      51.0%    spent_clears.rst
rxcm_bank    34    ECO              -219.4     -116,283   n/a    157       0      51.0%    spent_clears.rst
rxcm_bank    34    sign-off FAIL    -219.6     -115,400   -3.3   157       0      51.0%    spent_clears.rst
rxcm_top     22    placement        0          0          n/a    n/a       n/a    n/a      spent_clears.rst
rxcm_top     22    hold stage       -48.3      -132       -0.6   n/a       n/a    n/a      spent_clears.rst
rxcm_top     22    global route     -90.5      -232       n/a    0         n/a    n/a      spent_clears.rst
rxcm_top     22    detailed route   n/a        n/a        n/a    0         1      n/a      spent_clears.rst
rxcm_bank    CI    global place     n/a        n/a        n/a    n/a       n/a    52.8%    addressed_bits.rst
rxcm_bank    CI    global place     n/a        n/a        n/a    n/a       n/a    51.8%    addressed_bits.rst
rxcm_bank    CI    global place     n/a        n/a        n/a    n/a       n/a    50.0%    addressed_bits.rst
rxcm_ingress 38    global place     n/a        n/a        n/a    n/a       n/a    49.1%    addressed_bits.rst
rxcm_ingress 38    global route     0          0          +9.8   136       n/a    n/a      addressed_bits.rst
rxcm_ingress 38    detailed route   -33.8      -84.0      n/a    136       0      n/a      addressed_bits.rst
rxcm_ingress 38    sign-off FAIL    -1.3       -1.3       +8.6   136       0      49.1%    addressed_bits.rst
rxcm_ingress 38    sign-off PASS    +14.1      0          +8.6   136       0      49.1%    addressed_bits.rst
rxcm_bank    35    global place     n/a        n/a        n/a    n/a       n/a    50.5%    addressed_bits.rst
rxcm_bank    35    placement        -146.0     -136,090   n/a    n/a       n/a    50.5%    addressed_bits.rst
rxcm_bank    35    hold stage       -147.9     -135,530   +9.8   n/a       n/a    50.5%    addressed_bits.rst
rxcm_bank    35    global route     -254.5     -279,987   +8.3   182       n/a    50.5%    addressed_bits.rst
rxcm_bank    35    detailed route   -428.1     -476,648   n/a    182       0      50.5%    addressed_bits.rst
============ ===== ================ ========== ========== ====== ========= ====== ======== =========================
