# The edited database still holds the base's supply pins as the flow made
# them, and the ECO changes no pin, outline or layer use.
read_db $::env(FLOW_INPUT)
write_abstract_lef -bloat_occupied_layers $::env(ECO_LEF)
