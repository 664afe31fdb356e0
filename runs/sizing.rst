Sizing: the class count
=======================

We counted cells at the first synthesis of each level, as logic cells without
buffers and tie cells (ORFS synthesis with ``ABC_AREA = 1`` and
``REMOVE_ABC_BUFFERS = 1``, slow Liberty). The matcher was synthesized at 8 and
at 4 classes from the same RTL; the top does not depend on the class count
beyond the bank address decode.

========= ================== ========== ============= ===============
classes   matcher            its flops  top level     total
========= ================== ========== ============= ===============
8         44,104             4,999      31,867        about 76,000
4         27,480             3,143      31,867        about 59,300
========= ================== ========== ============= ===============

The matcher figures are from the RTL with the class searches registered a
cycle ahead (runs M3 to M6 at 8 classes, M7 at 4). An earlier matcher RTL, with
search and pick in one cycle, gave 35,231 at 8 classes but missed the clock by
5.6 ns (run M1). The top figure is from chip synthesis run C4.

The specification plans about 32,000 cells in total, and the class count, from
4 to 8, is set to come nearest that. Four classes is the nearest, so
``katun_pkg::NCLASS`` is 4. Even so the design is about 1.85 times the planned
size. The difference is real logic, not padding: the matcher's 32 class
searches and round-robin picks take about 12,000 cells at 8 classes, the status
matrix, snapshot and pointers about 11,000, and at the top the eight bank
pipelines take about 12,400 and the voter about 6,100. Nothing was cut to reach
a size. Values 5 to 7 were not synthesized, because the count falls with the
class count and 4 is the end of the accepted range.
