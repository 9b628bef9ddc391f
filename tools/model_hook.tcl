# each input of a gate on its own, as OpenSTA times it: with inputs switching together the models
# came out up to 20 ps off the block's own timing in OpenROAD
set_joint_inputs 0
