cfe424aa833c694df81ec76c9d78004712d850746fe7056d9b4e4be6fdfca74d  release 1.2 spare_eco/6_final.odb
