Stream alignment cases
======================

These cases cover the SLIP flag of release 1.2. They are written by ``gen_cases.py --eco``
of the patched model, in the file formats of ``tests/cases``, and read by the testbench's
``slip`` run. The seeds are fixed, so a rerun gives identical files. To regenerate, run
``make eco-cases`` from the repository root, which applies ``eco/slip.patch`` and runs
``build/valongo_ede_meco/src/model/gen_cases.py --eco eco/cases``. ``cases.txt`` lists the
cases, one a line, with name and description.

With SLIP alone the estimate runs to its end, so EXPECT_KIND is 0 and the window images
follow the result.
