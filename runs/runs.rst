.. ==========================================================================
.. runs.rst : table of implementation runs
.. ==========================================================================

===========================
Sialkota-SEQ: table of runs
===========================

Each run that decided something is listed below, with its record. Timing is
setup at SS and hold at FF, in mode ``func``, in ps. Figures of the top
rest on the SRAM's typical-only view and on the tile's abstract, so they are
estimates.

=====================  =======  ==========  =====  =======  =====  ========  ====  =========  ==============================
Run                    Commit   Stage       WNS    TNS      Hold   Overflow  DRC   Area um2   Record
=====================  =======  ==========  =====  =======  =====  ========  ====  =========  ==============================
tile synthesis, d16    4e7f014  synthesis   n/a    n/a      n/a    n/a       n/a   3547.6     tile_trial_synthesis.rst
tile placement         c9e08c2  placement   +79.0  0        -9.8   n/a       n/a   3796.5     tile_place.rst
top placement          99be5a7  placement   +154   0        +1.9   n/a       n/a   675.2      top_place.rst
tile synthesis, d20    6d1138d  synthesis   n/a    n/a      n/a    n/a       n/a   3835.4     tile_trial_synthesis.rst
tile placement, d20    6d1138d  placement   +57.2  0        -9.2   n/a       n/a   4126.9     tile_route.rst
tile global route 1    6d1138d  global rt.  n/a    n/a      n/a    8         n/a   4765.3     tile_route.rst
tile global route 2    6d1138d  global rt.  +1.6   0        +18.8  0         n/a   4785.7     tile_route.rst
tile routed            6d1138d  routed      -2.3   -5.6     +17.5  0         0     4785.7     tile_route.rst
tile ECO, stopped      265cc0f  ECO route   n/a    n/a      n/a    n/a       n/a   n/a        tile_route.rst
top trial, tree view   a8656fe  routed      +8.0   0        +9.2   0         0     847.4      top_route.rst
top final              6a031b5  sign-off    -42.1  -42.1    +6.5   0         0     876.5      top_route.rst
tile routed, margins   4620d3e  sign-off    -5.5   -12.5    +17.1  0         0     4800.6     tile_route.rst
top trial, old tile    4cf24d6  sign-off    +50.7  0        +3.9   0         n/a   n/a        top_route.rst
top final, new tile    4620d3e  sign-off    +25.9  0        +7.0   0         0     951.6      top_route.rst
tile Vt-swap ECO       1377a67  sign-off    +20.7  0        +17.1  0         0     4800.6     tile_route.rst
top, trimmed clock     6dee32f  sign-off    +4.4   0        +6.3   0         pass  998.2      top_route.rst
top, setup trim        cb111bb  sign-off    +20.2  0        +6.3   0         pass  998.2      top_route.rst
tile, fanout limit     f30b6b4  sign-off    +12.3  0        +14.8  0         pass  4826.5     tile_route.rst
top routed, new tile   9b0b8b4  trim        +43.0  0        -9.4   0         0     n/a        top_route.rst
top, hold trim         c9bdc53  sign-off    +45.9  0        +2.8   0         pass  968.5      top_route.rst
tile, scan hold 12 ps  b9b2c8f  sign-off    +12.2  0        +8.4   0         pass  4578.4     tile_route.rst
top, routed repair     b9b2c8f  sign-off    +39.4  0        +7.0   0         pass  977.4      top_route.rst
tile, clean run        8d91765  sign-off    +12.2  0        +8.4   0         pass  4578.4     signoff_run.rst
top, clean run         8d91765  sign-off    +39.4  0        +7.0   0         pass  977.4      signoff_run.rst
top, ports at pins     2678916  sign-off    +40.2  0        +12.0  0         pass  990.5      release_1_1.rst
tile, clean run 1.1    b0d8d96  sign-off    +12.2  0        +8.4   0         pass  4578.4     release_1_1.rst
top, clean run 1.1     b0d8d96  sign-off    +40.2  0        +12.0  0         pass  990.5      release_1_1.rst
tile 1.2 ECO, clean    c17d9ae  7_3 route   n/a    n/a      n/a    168       2314  n/a        eco_1_2.rst
tile 1.2 ECO, clean 2  7ee1a6e  sign-off    +12.4  0        +8.4   0         pass  4619.9     eco_1_2.rst
top 1.2 ECO, clean 2   7ee1a6e  sign-off    +36.5  0        +12.0  0         pass  990.5      eco_1_2.rst
=====================  =======  ==========  =====  =======  =====  ========  ====  =========  ==============================

Release 1.0 takes the tile and top of the flow of b9b2c8f (the last two
rows). ``signoff run --release`` passed on both: the tile with SIGNOFF
PASS, 29 checks (at a9a6b66), and the top with SIGNOFF PASS, 31 checks
(at 8418a48), their figures equal to ``signoff.csv``.

The last two rows are the clean run of ``make signoff`` from an empty
build at commit 8d91765, which built both levels from the RTL in one run
and signs the design off (``signoff_run.rst``). It reproduced the two
rows before them figure for figure.

Release 1.1 takes the tile and top of the clean run of b0d8d96 (the last
two rows), on whose databases ``signoff run --release`` passed at both
levels (``release_1_1.rst`` section 6). The row before them is the
development build of the top with its ports at their pins; its hold at SS,
+5.5 ps, is the top's worst hold, and so it is in the clean run.

The last three rows are the clean runs of the Release 1.2 ECO. In the first,
at c17d9ae, the base tile equalled Release 1.1's, and the detailed route
of the first form of the patch had 2,314 violations after seven passes
when the run was stopped (``eco_1_2.rst`` section 3.7); the overflow is
global routing's, in gcells. In the second, at 7ee1a6e, the base tile
again equalled Release 1.1's, the patched tile routed clean, and the
sign-offs of both levels passed, but the tile's timing view and worst
setup path moved more than the specification allows (``eco_1_2.rst``
section 4).

The tiles' hold figures at placement are taken with ideal clocks before the
clock tree. The trial top's timing is that of its global route, on a tile
view written from the tile's clock-tree database, and its DRC count is the
router's. The final top's timing is the sign-off run's, at SS and FF on the
routed tile's views, and its area is that of its own logic. The DRC of
the top of commit 6dee32f ran on its own after the rest of its sign-off.
The timing of the top routed on the tile of f30b6b4 is the trim session's,
on its own extraction: setup with both corners loaded, hold at FF alone,
read with the constraints before the parasitics; in sign-off's order that
port path met, and the register paths missed by up to 5.7 ps, which the
trim's hold pass of the next row mends (``top_route.rst`` section 15).
The top's area is that of its own logic, without tiles and SRAMs.
