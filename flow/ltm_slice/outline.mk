# ltm_slice outline from flow/slice_outline.py
# cells 39270 (6800 flops as SDFH), cell area 5593.2 um2, macro area 2608.3 um2, utilization 52.0%
export DIE_AREA = 0 0 179.226 91.26
export CORE_AREA = 1.08 1.08 178.146 90.18
