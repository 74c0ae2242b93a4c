.. written by scripts/peak_report.py from the sign-off reports of commit 381dba5

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - peak window of the ``workload`` test
     - 2358 to 4358 ns (2000 cycles)
   * - throughput in the steady window before it
     - 1000 chunks per 1,000 cycles
   * - activity annotated, top
     - 100 % (at least 95), of 35956 pins
   * - activity annotated, slice
     - 100 % (at least 95), of 131396 pins

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Group (mW)
     - one slice
     - top level's own
     - qps_top with four slices
   * - register files
     - 27.59
     - 27.69
     - 138.05
   * - clock network
     - 5.05
     - 2.95
     - 23.17
   * - registers
     - 8.13
     - 3.02
     - 35.56
   * - logic
     - 8.30
     - 4.97
     - 38.16
   * - total
     - 49.07
     - 38.64
     - 234.93

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register files counted at
     - one slice
     - qps_top with four slices
   * - their Liberty view (5.52 mW each)
     - 49.07 mW
     - 234.93 mW
   * - the specification's 3 mW each
     - 36.49 mW
     - 171.89 mW

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 15 18 17

   * - Rail
     - slice at peak
     - top at peak
     - sum at peak
     - sum at 1.25 x peak
     - limit 3%
   * - ``VDD``
     - 0.41% (2.84 mV)
     - 1.34% (9.36 mV)
     - 1.74%
     - 2.18%
     - met
   * - ``VSS``
     - 0.38% (2.69 mV)
     - 1.59% (11.20 mV)
     - 1.98%
     - 2.47%
     - met
