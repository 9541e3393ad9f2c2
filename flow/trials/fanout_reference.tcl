# The placement's repair buffers scan_en, test_mode and the core reset,
# from one buffer for each tile of their loads
set fanout_planned 0
