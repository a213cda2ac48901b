# Partition copy without parasitics

# Leave u_seg2 out of the parasitics that the session reads.
dict unset copy_parasitics u_seg2
