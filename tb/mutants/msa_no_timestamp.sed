# rtl/link_sdp.sv: msa_start no longer makes a timestamp ready (not a drawn mutant); the resets run must fail at the end of its receive reset step
s/ready_next\[TIMESTAMP\] | maud_load | msa_start;/ready_next[TIMESTAMP] | maud_load;/
