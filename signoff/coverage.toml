[[coverage.exclude]]
module = "crsic_sine_table"
text = ["default: value = 15'd32767"]
reason = "the rotator indexes the table with the phase offset or 256 less it, so no index above 256 reaches the table"

[[coverage.exclude]]
module = "crsic_tracker"
text = ["default: begin"]
reason = "default arms of two full cases: the sequence state never takes the four spare codes, and MODIFY never sees OP_RING_READ, because a ring read goes from CAPTURE back to IDLE"

[[coverage.exclude]]
module = "crsic_regs"
text = ["if (update_overrun) begin"]
reason = "the correlation runs a fixed 81,920 cycles from sample 2304 and the update adds about 200, so it ends by sample 4720 even at 34 cycles a sample; no input delays it to the 4800-sample horizon, and the flag only guards that margin"
