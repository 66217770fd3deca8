Floorplan check on a moved macro
================================

The floorplan check was run on a scratch copy of the placed database in which
copy bank 3 was moved 5 um west of the east core edge, with ``CHECK_ODB``
pointing at that copy::

  moved u_migrate.g_bank\[3\].u_copy_ram.u_macro to x 224.406
  check: core 261.576 x 164.160 um, aspect 1.59
  check: 13 macros
  FAIL: u_migrate.g_bank\[3\].u_copy_ram.u_macro is 5.000 um from the east core edge
  check_floorplan: 1 failures

openroad exited with 1. On the unmodified 3_4_dplace.odb the same script ends
with "check_floorplan: pass" and exit 0.

Not tried: a rotated macro, a pin on the wrong edge and a chain that crosses a
domain. Each has its own rule in the script, but none has been seen to fail.
