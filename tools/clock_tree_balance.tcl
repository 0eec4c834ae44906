# Clock tree balance

# Even out the standing tree with the SRAM clock pins on it, judged by skew alone
repair_clock_tree -max_skew $::env(CIIP_CLOCK_SKEW_LIMIT) -judge_by skew
