# One expected output digit changed
# Changes the last digit of output line 2000, which is line 2002 of the file after its comment line.
2002{
s/0$/1/
t
s/.$/0/
}
