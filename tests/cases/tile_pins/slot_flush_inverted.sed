s/assign slot = control_last.node | control_last.flush;/assign slot = control_last.node | ((LANE == 0) ? ~control_last.flush : control_last.flush);/
