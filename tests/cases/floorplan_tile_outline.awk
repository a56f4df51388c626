# The outline grown by a tenth each way
/^DIEAREA/ { $7 = int($7 * 1.1); $8 = int($8 * 1.1) }
{ print }
