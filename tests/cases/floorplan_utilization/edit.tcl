# the outline sized from a utilization other than the specification's
set core_utilization 0.55
