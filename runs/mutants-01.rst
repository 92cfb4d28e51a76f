mutants-01: mutants of the RTL
==============================

The sign-off command's draw of 30 mutants over all modules and 20 in control logic, on the
testbench of ``bench-01``:

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
   * - first
     - 23 of 30
     - 18 of 20
   * - writable registers read after rst_n
     - 24 of 30
     - 18 of 20

The second step caught the lost reset of ``MEM_ADDR``. Two further tests, random coefficients on
every tap and then the digit patterns 0x2AAA and 0xD555 on one tap of each calibrated channel, did
not catch the recoded digit of the eighth coefficient. The other survivors are listed with their
reasons in the pending list. The bar is 85% of all modules, so this check stays open.
