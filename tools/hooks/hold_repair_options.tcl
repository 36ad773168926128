# Pad only the ends that miss the hold margin
lappend ::hold_repair_options -hold_missed_only
