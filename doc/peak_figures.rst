.. written by scripts/peak_report.py from the sign-off reports of commit 0086752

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
     - 100 % (at least 95), of 35720 pins
   * - activity annotated, slice
     - 100 % (at least 95), of 132836 pins

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Group (mW)
     - one slice
     - top level's own
     - qps_top with four slices
   * - register files
     - 27.67
     - 27.69
     - 138.38
   * - clock network
     - 5.12
     - 2.84
     - 23.32
   * - registers
     - 8.95
     - 3.07
     - 38.85
   * - logic
     - 9.78
     - 5.30
     - 44.44
   * - total
     - 51.52
     - 38.90
     - 244.99

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register files counted at
     - one slice
     - qps_top with four slices
   * - their Liberty view (5.53 mW each)
     - 51.52 mW
     - 244.99 mW
   * - the specification's 3 mW each
     - 38.85 mW
     - 181.61 mW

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
     - 0.40% (2.80 mV)
     - 1.32% (9.24 mV)
     - 1.72%
     - 2.15%
     - met
   * - ``VSS``
     - 0.38% (2.63 mV)
     - 1.45% (10.10 mV)
     - 1.82%
     - 2.28%
     - met
