CI time
=======

CI runs ``make check`` from a clean checkout. It had taken 28 to 35 minutes,
against an aim of 20. We timed each target alone, then let make run the
independent ones side by side. Every figure below comes from a clean build
folder on this machine with all processes pinned to four cores
(``taskset -c 0-3``), so the sign-off runs saw four cores and OpenROAD ran its
four threads on the same four.

Where the time goes
-------------------

``time make TARGET`` on each target in the order of ``check``, one after the
other:

.. list-table::
   :header-rows: 1

   * - target
     - time (s)
   * - ``model-tests``
     - 0.5
   * - ``designs``
     - 0.2
   * - ``four-state``
     - 8.1
   * - ``four-state-fault``
     - 8.5
   * - ``bench`` (slice, then top)
     - 81.7
   * - ``mutants``
     - 894.1
   * - ``coverage``
     - 50.3
   * - ``place-slice``
     - 316.2
   * - ``early`` (slice, top synthesis, top)
     - 128.1
   * - ``floorplan-check``
     - 2.5
   * - ``floorplan-check-fault``
     - 9.0
   * - total
     - 1499.2 (25.0 min)

The top's mutant draw is 60% of the total, and it gains little from more
cores: 895 s on four cores here, and about 14 minutes on 15 cores with an
earlier bench in `Mutants at the top level <mutants_first.rst>`_. Its own steps are the tool's, and only
the bench's runs are the project's. The one repeated piece of bench work is
that the slice's and the top's bench checks run the same twelve runs, since
the slice is tested where it stands. Each is a check of its own level, so both
stay. The bench is unchanged, and the workload still reads 29.609 cycles per
token.

Change
------

The function checks need only the sources, and the slice flow through
placement needs no function result, so the two can run at once. What kept
them apart was the sign-off output folder: the two bench runs, the mutants and
coverage all wrote ``build/signoff/tdr_top`` or ``build/signoff/tdr_slice``,
and a run empties its folder first and refuses one that another run holds.

* Each sign-off run in ``check`` now has a folder of its own
  (``build/signoff/tdr_top.bench``, ``.mutants``, ``.coverage`` and
  ``build/signoff/tdr_slice.bench``). The early runs already wrote
  ``*.early``.
* ``bench`` is split into ``bench-slice`` and ``bench-top``, and ``early`` into
  ``early-slice`` after ``place-slice`` and ``early-top`` after ``synth-top``.
  The top's synthesis takes the slice as a black box, so it runs beside the
  slice flow.
* ``scripts/design_json.py`` writes a design file only when its content
  changes, because ``designs`` may now run while a sign-off run reads the file.
* ``.ci/run`` calls ``make --jobs=6 --output-sync=target check``.

Every target and every check of ``check`` still runs, with the same commands
and options apart from ``--out``.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - ``make check`` (s)
   * - before, targets one after the other
     - 1499.2 (25.0 min)
   * - after, ``make --jobs=6 --output-sync=target check``
     - 1132.3 (18.9 min)

The results were those of the separate runs: the bench, coverage and mutants
passed (mutants 28 of 30 and 18 of 20, the same four survivors), the workload
read 29.609, both early runs and the floorplan rules passed, and the three
floorplan faults and the four-state fault were refused on their own rules.

On four cores the mutant run is still the longest path, and it slowed from
894 s alone to 1130 s beside the others, which compete for the same cores.
On the CI machine with more cores we expect ``check`` to take about as long
as the mutant run alone, since everything else (about 10 minutes together on
four cores) fits beside it. That has not been measured.
