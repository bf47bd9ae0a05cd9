# Cells added by placement and repair join the supplies at once, not only in the final report
global_connect
