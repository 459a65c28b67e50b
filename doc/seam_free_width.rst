.. Written by model/ovf_model.py (python3 model/ovf_model.py doc/seam_free_width.rst).

.. list-table:: Seam-free width W
   :header-rows: 1

   * - Angle (degrees)
     - W at +a
     - W at -a
   * - 0.3
     - 124
     - 124
   * - 0.5
     - 124
     - 124
   * - 1
     - 124
     - 124
   * - 1.79
     - 124
     - 124
   * - 2
     - 124
     - 124
   * - 3
     - 123
     - 123
   * - 5
     - 122
     - 122
   * - 7
     - 121
     - 121
   * - 10
     - 118
     - 118
   * - 15
     - 112
     - 112
   * - 20
     - 106
     - 106
   * - 30
     - 92
     - 92
   * - 40
     - 75
     - 75
   * - 45
     - 66
     - 66
