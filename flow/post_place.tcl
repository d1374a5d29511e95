# After detailed placement: supply pins of the cells that repair added

global_connect
