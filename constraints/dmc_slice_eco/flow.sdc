# Slice mode flow of the slot offset ECO: the closed slice's, and the configuration paths

source constraints/dmc_slice/flow.sdc
source constraints/dmc_slice_eco/offset.sdc
