Model run: seam-free width
==========================

We ran ``python3 model/ovf_model.py doc/seam_free_width.rst`` (1 min 54 s, one thread) at commit of this record.
W is the narrowest row over 8,192 rows at swath columns 0 to 4,411 in steps of 401 of a 4,800-column sheet.

.. list-table::
   :header-rows: 1

   * - Angle (degrees)
     - 0.3 to 2
     - 3
     - 5
     - 7
     - 10
     - 15
     - 20
     - 30
     - 40
     - 45
   * - W
     - 124
     - 123
     - 122
     - 121
     - 118
     - 112
     - 106
     - 92
     - 75
     - 66

The figures are the same at both signs. A separate run at random rotation centres and swath columns, at eight angles,
found the same W each time. A bound for every swath position and for angles between the table's rows was not checked.

The model's reassembly test (``model/test_model.py``) joins three swaths stepped by W against one whole-sheet rotation
with no wrong pixel at 0.3, 1.79, 10, 45 and -45 degrees, and finds 30 to 224 wrong pixels with a step of W + 2.
