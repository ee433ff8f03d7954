# more benches of common-test
common-test: common-test-crossing_reset_tb
