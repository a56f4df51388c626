# Every scan input cut off its chain
s/ ( [^ ]* SI )//g
