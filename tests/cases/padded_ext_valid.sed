s/^    - input39 sg13g2_dlygate4sd1_1 /    - input39 sg13g2_dlygate4sd3_1 /
