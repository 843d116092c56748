Release 1.1's sources folded into the RTL, testbench and model
==============================================================

Commit `78b7824` applies the three patches of the time capture ECO (`rtl.patch`, `tb.patch` and `model.patch`,
as they stood at release 1.1) to `rtl/`, `tb/` and `model/` and changes nothing else. Its trees were then compared
file by file with the patched copy that run 67's release build made (`build/time_capture/src` of that build),
before any later change to the bench or the specification::

    $ find rtl tb model -type f ! -path '*__pycache__*' | sort | xargs sha256sum > folded.sha256
    $ (cd <run 67 build>/time_capture/src && find rtl tb model -type f ! -path '*__pycache__*' | sort | xargs sha256sum) > release11.sha256
    $ diff folded.sha256 release11.sha256 && echo equal
    equal

All 28 files are equal: 20 RTL files, 3 testbench files and 5 model files. Five of them changed in the fold
(`rtl/ccb_apb_slave.sv`, `rtl/ccb_time_base.sv`, `tb/ccb_tb.sv`, `tb/ccb_tb_pkg.sv`, `model/time_base.py`). The
reference model's cases (`make cases-check`) are unchanged, because no case reads the capture registers.

From commit `40b1e3b` on, the capture test (`+test=capture`) is in the bench list of `design.json`, and the two
capture faults (`tests/faults/capture_never.patch`, `tests/faults/capture_every_read.patch`) are `[[fault]]`
entries of `signoff/kearsarge_ccb.toml`, run by `make bench-test BENCH_TEST=capture`.
