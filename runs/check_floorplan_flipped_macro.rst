Floorplan check on a flipped macro
==================================

``flow/check_floorplan.py`` passes all 17 targets on the placed PIPES = 8
database (commit cfb320c). To see it fail, bank 5, which the floorplan places
MY with its pins to the east, was turned to R0 in a copy of that database:

::

    read_db build/flow/7_place.odb
    set inst [[ord::get_db_block] findInst {gen_bank\[5\].u_bank_sram/u_ram}]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    write_db flipped.odb

On that copy the check exits with status 1:

::

    FAIL macro orientation and pin edges: bank 5 R0 pins west
    FAIL bank array: pair 4,5 not back to back
    FAIL macro keep-outs: row ROW_276_3 within the halo of bank 5; ...
    14 passed, 3 failed

Turning the macro about its origin also moves it off its pair and onto the
rows beside it, so the array and keep-out targets fail with the orientation.

.. list-table::
   :header-rows: 1

   * - database
     - passed
     - failed
   * - placed
     - 17
     - 0
   * - bank 5 turned to R0
     - 14
     - 3
