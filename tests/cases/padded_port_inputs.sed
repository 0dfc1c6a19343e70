s/^    - input39 sg13g2_[a-z0-9_]* /    - input39 sg13g2_dlygate4sd3_1 /
s/^    - hold20272 sg13g2_[a-z0-9_]* /    - hold20272 sg13g2_dlygate4sd3_1 /
s/^    - fanout13888 sg13g2_[a-z0-9_]* /    - fanout13888 sg13g2_dlygate4sd3_1 /
