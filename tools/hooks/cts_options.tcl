# the tree builder trades skew for slack unless its skew is bounded
set cts_tool_options [list -max_skew $clock_max_skew]
