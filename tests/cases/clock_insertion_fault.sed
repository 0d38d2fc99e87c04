# The latest register's last arrival row, its register pin, arrives 9.999 ns late
/^latest register of the die:/,/^$/{
/\/CLK  *\S\+  *\S\+ .*$/s/\([-0-9.]\+\)  *\([-0-9.]\+\)  *\([-0-9.]\+\)$/\1   9.999 \3/
}
