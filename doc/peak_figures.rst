.. written by scripts/peak_report.py from the sign-off reports of commit 370d2c0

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
     - 100 % (at least 95), of 37511 pins
   * - activity annotated, slice
     - 100 % (at least 95), of 132287 pins

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Group (mW)
     - one slice
     - top level's own
     - qps_top with four slices
   * - register files
     - 27.68
     - 27.69
     - 138.41
   * - clock network
     - 5.12
     - 3.29
     - 23.76
   * - registers
     - 8.97
     - 3.08
     - 38.97
   * - logic
     - 9.68
     - 5.44
     - 44.16
   * - total
     - 51.45
     - 39.50
     - 245.30

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register files counted at
     - one slice
     - qps_top with four slices
   * - their Liberty view (5.54 mW each)
     - 51.45 mW
     - 245.30 mW
   * - the specification's 3 mW each
     - 38.77 mW
     - 181.89 mW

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
     - 1.33% (9.31 mV)
     - 1.73%
     - 2.16%
     - met
   * - ``VSS``
     - 0.38% (2.63 mV)
     - 1.46% (10.20 mV)
     - 1.83%
     - 2.29%
     - met
