.. written by scripts/peak_report.py from the sign-off reports of commit 9afa5ac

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
     - 100 % (at least 95), of 35294 pins
   * - activity annotated, slice
     - 100 % (at least 95), of 130086 pins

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
     - 5.00
     - 2.84
     - 22.82
   * - registers
     - 8.08
     - 2.99
     - 35.29
   * - logic
     - 8.30
     - 4.98
     - 38.20
   * - total
     - 48.96
     - 38.51
     - 234.37

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register files counted at
     - one slice
     - qps_top with four slices
   * - their Liberty view (5.52 mW each)
     - 48.96 mW
     - 234.37 mW
   * - the specification's 3 mW each
     - 36.37 mW
     - 171.32 mW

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
     - 1.33% (9.34 mV)
     - 1.74%
     - 2.18%
     - met
   * - ``VSS``
     - 0.38% (2.69 mV)
     - 1.58% (11.10 mV)
     - 1.97%
     - 2.46%
     - met
