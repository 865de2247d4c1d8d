# TEST_MODE loads in Capture-DR in place of Update-DR
s/else if (state == UPDATE_DR \&\& instruction == IR_TEST_MODE)/else if (state == CAPTURE_DR \&\& instruction == IR_TEST_MODE)/
