# Applied to constraints/func.sdc: the north ports are looked up under a name that no port has, so the query
# matches nothing and the north outputs are left without an output delay
s/direction == output" l1_\*/direction == output" l1x_*/
