# timing reports that read as the sign-off timer reads them, with laypnr's own command;
# the Makefile hands this file only to the final report's sessions (FLOW_REPORT_HOOKS), so
# that no layout stage changes with it

# laypnr's timer counts the inputs of a gate that carry one signal as switching together by
# default, which shortens early delays; the sign-off timer takes each input by itself
proc hook_inputs_apart {} {
  set_joint_inputs 0
}
