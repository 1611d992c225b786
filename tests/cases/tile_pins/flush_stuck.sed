s/flush_s1 <= flush_q;/flush_s1 <= 1'b1;/
s/assign activity = issue_q | flush_q | start_q;/assign activity = issue_q | 1'b1 | start_q;/
