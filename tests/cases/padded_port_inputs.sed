s/^    - input39 sg13g2_[a-z0-9_]* /    - input39 sg13g2_dlygate4sd3_1 /
s/^    - hold20443 sg13g2_[a-z0-9_]* /    - hold20443 sg13g2_dlygate4sd3_1 /
s/^    - hold20598 sg13g2_[a-z0-9_]* /    - hold20598 sg13g2_dlygate4sd3_1 /
