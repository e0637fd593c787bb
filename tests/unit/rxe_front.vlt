`verilator_config
// shared package constants that these units do not use
lint_off -rule UNUSEDPARAM -file "*rtl/rxe_pkg.sv"
// record fields that the realigner and the PI read port do not need
lint_off -rule UNUSEDSIGNAL -file "*rtl/rxe_realign.sv" -match "*frame_record*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rxe_realign.sv" -match "*'offset'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rxe_context_ctrl.sv" -match "*pi_merged*"
// a tag names its request alone while it is in use, so the realigner needs no exchange with a result
lint_off -rule UNUSEDSIGNAL -file "*rtl/rxe_realign.sv" -match "*tweak_ret_xid*"
