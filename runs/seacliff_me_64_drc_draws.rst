DRC draws of Seacliff-ME 64
===========================

The sign-off command's drc check runs the kit's deck on a draw of 10 um
windows, weighted towards wiring: 65 of the engine's 323 windows and 665 of
the top's 3,321 in the default draw, and others with ``--seed N``. For the
32-unit levels, further draws held every place where the layout is most
likely to break a rule (records "Closure of revision A at the 55% outlines"
and "Release 1.1"). This record does the same for Seacliff-ME 64 on revision
A's final layouts (``build/me_engine_64`` and ``build/seacliff_me_64``, built
at six threads from commit ``d0bada3``).

The places are those that ``scripts/drc_windows.py`` lists: in the engine,
the pin edge of each of the eight banks and two current-block buffers; at the
top, each engine's edge towards the spine, the six channels between engines,
the fabric port region and the spans of the die's pins on each side, 19 in
all. The script now finds the engine block at the top by its name, so it
serves ``me_engine_64``.

Choosing the draws
------------------

A draw's windows are written into the run's ``drc`` folder before the deck
starts, about a minute into an engine run and ten minutes into a top run at
one job. We started draws, stopped each once all its window layouts were
written, and gave those folders to ``drc_windows.py``, which places each
window on the die and matches it against the places. The deck ran only in
the draws chosen that way.

In the engine, the default draw held the pin edges of banks 0, 3 and 5 and of
both buffers. Seeds 1 to 26 were drawn this way. Bank 4's edge lies in seed
26's windows alone, and bank 1's in seeds 8, 11, 22 and 24. Seeds 26, 8 and
3 with the default draw hold all ten edges:

.. list-table:: Engine pin edges in the drawn windows, seeds 1 to 26
   :header-rows: 1

   * - Edge
     - Draws that hold it
   * - bank 0
     - default, 3, 8, 15 and more
   * - bank 1
     - 8, 11, 22, 24
   * - bank 2
     - 2, 3, 4, 6, 12 and more
   * - bank 3
     - default, 3, 5, 12, 13, 15 and more
   * - bank 4
     - 26
   * - bank 5
     - default, 1, 3, 6, 9, 21
   * - bank 6
     - 5, 8, 12, 13, 16, 20 and more
   * - bank 7
     - 3, 7, 8, 19, 21, 22 and more
   * - buffers 0 and 1
     - default and most others

At the top, the default draw and seeds 1, 2 and 3 were drawn. The first
reading showed the die's east pin edge in none of them, although every draw
held the windows at the east end of the pin span, (80, 19) and (80, 20). The
edge lies on the far side of the last column, and the script's sum of column
steps missed it by a rounding. It now allows a millionth of a micrometre at
each side. With that, the default draw holds 18 places and misses the south
pin edge (the ring, scan, clock and reset pins in the middle of the south
edge), seed 1 also misses ``u_engine6``'s spine edge, and seeds 2 and 3 each
hold all 19. We ran seed 2.

Runs
----

Each run was ``signoff run CONFIG --only drc [--seed N] -j 4 --out
build/sig/FOLDER``, one at a time, on the machine that other work shared. The places are from
``drc_windows.py`` on the run's own window layouts.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Verdict
     - Windows
     - Places held
     - Time
   * - engine, default
     - PASS (no marker outside the stock rules)
     - 65 of 323
     - 5 of 10
     - 10.8 min (check 647 s)
   * - engine, seed 26
     - PASS (no marker outside the stock rules, as in each engine run)
     - 65 of 323
     - 3 of 10 (bank 4, both buffers)
     - 9.6 min (check 575 s)
   * - engine, seed 8
     - PASS
     - 65 of 323
     - 6 of 10 (banks 0, 1, 6 and 7, both buffers)
     - 9.4 min (check 564 s)
   * - engine, seed 3
     - PASS
     - 65 of 323
     - 6 of 10 (banks 0, 2, 3, 5 and 7, buffer 1)
     - 8.9 min (check 534 s)
   * - top, default
     - PASS in ``make signoff-64`` at commit ``04e47a3`` (record "Seacliff-ME
       64, first full pass"), not run again here
     - 665 of 3,321
     - 18 of 19, from the same draw's window layouts written here
     -
   * - top, seed 2
     - PASS (no marker outside the stock rules; 406,840 stock markers in 14
       rules)
     - 665 of 3,321 (663 distinct)
     - 19 of 19
     - 100.2 min (check 6,011 s)

The four engine draws passed with no marker outside the stock rules
(33,379 to 35,937 stock markers in 12 rules each), and between them they
checked 137 distinct windows and held every pin edge. ``scripts/drc_windows.py
--def build/me_engine_64/final.def --lef`` (the two SRAM abstracts) ``--runs``
with the four folders printed:

.. code-block:: text

   137 distinct windows checked over 4 draws
   u_array_path.g_bank[0].u_sram.u_macro                 5  drc_e64_default:(1,8) drc_e64_default:(1,9) drc_e64_s8:(1,9) drc_e64_s3:(1,9) drc_e64_s3:(1,11)
   u_array_path.g_bank[1].u_sram.u_macro                 1  drc_e64_s8:(3,13)
   u_array_path.g_bank[2].u_sram.u_macro                 1  drc_e64_s3:(6,10)
   u_array_path.g_bank[3].u_sram.u_macro                 2  drc_e64_default:(7,12) drc_e64_s3:(7,10)
   u_array_path.g_bank[4].u_sram.u_macro                 1  drc_e64_s26:(11,16)
   u_array_path.g_bank[5].u_sram.u_macro                 2  drc_e64_default:(12,8) drc_e64_s3:(12,14)
   u_array_path.g_bank[6].u_sram.u_macro                 1  drc_e64_s8:(15,11)
   u_array_path.g_bank[7].u_sram.u_macro                 2  drc_e64_s8:(17,11) drc_e64_s3:(17,8)
   u_array_path.u_cur_buf.g_buffer[0].u_sram.u_macro     4  drc_e64_default:(6,6) drc_e64_s26:(6,5) drc_e64_s26:(6,4) drc_e64_s8:(6,4)
   u_array_path.u_cur_buf.g_buffer[1].u_sram.u_macro    11  drc_e64_default:(12,6) drc_e64_default:(12,3) ...
   draw drc_e64_default: 5 places, 5 not in an earlier draw
   draw drc_e64_s26: 3 places, 1 not in an earlier draw
   draw drc_e64_s8: 6 places, 3 not in an earlier draw
   draw drc_e64_s3: 6 places, 1 not in an earlier draw
   drc_windows: 10 of 10 places inside a checked window

Banks 1, 2, 4 and 6 are each held by one window only, and none of the runs
found a marker there.

At the top, seed 2's run alone held all 19 places, and with the default draw
1,055 distinct windows were checked. The script finds 663 distinct squares
among seed 2's 665 window layouts, since two pairs fall on the same square
by its reckoning. ``scripts/drc_windows.py --def
build/seacliff_me_64/final.def --lef build/me_engine_64/views/me_engine_64.lef
--runs`` with the default draw's window layouts and seed 2's run folder
printed, with the window lists cut short:

.. code-block:: text

   1055 distinct windows checked over 2 draws
   channel u_engine0 to u_engine1                  7
   channel u_engine1 to u_engine2                 38
   channel u_engine2 to u_engine3                  8
   channel u_engine4 to u_engine5                  9
   channel u_engine5 to u_engine6                 19
   channel u_engine6 to u_engine7                 11
   die east pin edge                               3  t64_default:(80,19) drc_t64_s2:(80,19) drc_t64_s2:(80,20)
   die north pin edge                             10
   die south pin edge                              1  drc_t64_s2:(40,0)
   die west pin edge                               8
   region fabric_ports                            10
   u_engine0 spine edge                            3
   u_engine1 spine edge                            6
   u_engine2 spine edge                            7
   u_engine3 spine edge                           10
   u_engine4 spine edge                           10
   u_engine5 spine edge                            8
   u_engine6 spine edge                            8
   u_engine7 spine edge                            9
   draw t64_default: 18 places, 18 not in an earlier draw
   draw drc_t64_s2: 19 places, 1 not in an earlier draw
   drc_windows: 19 of 19 places inside a checked window

The south pin edge is held by one window, in seed 2 only. Reading the window
layouts takes the script about 3 minutes for a top draw and under a minute for
an engine draw.

Revision B
----------

Revision B's derivative layouts are to be built later in
``build/revb/me_engine_64`` and ``build/revb/seacliff_me_64``. An ECO moves
wires, and the draw is weighted by wiring, so the same seeds may draw other
windows. Run the same draws on revision B's sign-off configurations, then
list the places:

.. code-block:: sh

   signoff run signoff/me_engine_64_revb.toml --only drc -j 4 --out build/sig/drc_e64b_default
   signoff run signoff/me_engine_64_revb.toml --only drc --seed 26 -j 4 --out build/sig/drc_e64b_s26
   signoff run signoff/me_engine_64_revb.toml --only drc --seed 8 -j 4 --out build/sig/drc_e64b_s8
   signoff run signoff/me_engine_64_revb.toml --only drc --seed 3 -j 4 --out build/sig/drc_e64b_s3
   $PYTHON_EXE scripts/drc_windows.py --def build/revb/me_engine_64/final.def \
     --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef $FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef \
     --runs build/sig/drc_e64b_default build/sig/drc_e64b_s26 build/sig/drc_e64b_s8 build/sig/drc_e64b_s3

   signoff run signoff/seacliff_me_64_revb.toml --only drc --seed 2 -j 4 --out build/sig/drc_t64b_s2
   $PYTHON_EXE scripts/drc_windows.py --def build/revb/seacliff_me_64/final.def \
     --lef build/revb/me_engine_64/views/me_engine_64.lef --runs build/sig/drc_t64b_s2

The configuration names follow the 32-unit levels' revision B files, and the
top's default draw runs within its whole sign-off run. The script exits 1
and lists the places with no window while any is missing. Then draw further
seeds as above: start ``signoff run ... --only drc --seed N -j 1 --out
build/sig/sample/NAME``, stop it once its ``drc`` folder holds all 65 (or
665) ``window*.gds``, run ``drc_windows.py`` on those folders with the
checked ones first, and run the deck on the seed that the last lines name as
adding places.
